Sixth and seventh whole sign-off runs
=====================================

Both runs are ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh
clone with an empty ``build/`` and an empty ``HOME`` (signoff 1.6d). They are
the first whole runs of the gated RTL, in which each unit sits behind its own
clock gate below the root of the tree (``clock_gating_rtl.rst``), and of the
realignment that fixes review finding R13 (``review_behind.rst``). Each
rebuilt synthesis, the layout with its routed timing ECO, and the hand-off
views, then ran the sign-off command and the project's own checks.

* The sixth run, HEAD at commit 5a63741, ran from 02:08 to 03:14, 66
  minutes, until the idle power miss stopped it. It was cloned outside the folder that holds the locked limits, so
  its lock check had nothing to compare (not applicable).
* The seventh run, HEAD at commit acf0df0, ran from 03:16. It adds the sizing
  of the tree buffers that run in idle (commit da62ad7,
  ``idle_power_third.rst``) and lets every part of ``make signoff`` run when
  one fails. ``make signoff`` took 96 minutes, the sign-off command about
  66 of them, most of that in the single-threaded timing audit of the slow
  corner. Its figures are in ``runs/signoff.csv``.

Both ended **SIGNOFF PASS**. The seventh passed 28 checks, the lock among
them, and six were not applicable.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, lvs
   PASS  bench, macros, coverage, electrical, parasitics, slack, corners
   PASS  routing, power, gatesim, drc, ir, equiv, mutants, rtl
   PASS  exceptions, clocks, constrained, sdc, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Fifth, sixth and seventh runs
   :header-rows: 1

   * - Figure
     - Fifth (439d7eb)
     - Sixth (5a63741)
     - Seventh (acf0df0)
   * - Setup slack, func, SS / TT / FF
     - +33.4 / +275.9 / +318.3 ps
     - +29.1 / +205.2 / +278.6 ps
     - +31.3 / +224.2 / +283.5 ps
   * - Hold slack, func, SS / TT / FF
     - +24.8 / +13.5 / +3.2 ps
     - +33.6 / +16.7 / +9.4 ps
     - +29.0 / +17.3 / +8.4 ps
   * - Clock skew, port skew, clock slew
     - 35.1, 16.6, 25.9 ps
     - 53.4, 29.2, 21.9 ps
     - 49.9, 20.9, 32.1 ps
   * - Clock insertion, SS
     -
     - 400.9 ps
     - 402.9 ps
   * - Static IR drop, worst rail
     - 0.98%
     - 0.62% (4.36 mV)
     - 0.62% (4.36 mV)
   * - Power in the workload window, TT (macros)
     - 107.5 mW
     - 70.0 mW (62.4 mW)
     - 69.8 mW (62.4 mW)
   * - Coverage, lines / branches
     - 99.44% / 98.99%
     - 99.47% / 99.01%
     - 99.47% / 99.01%
   * - Mutants, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Synthesized cells, routed standard-cell area, utilization
     - 75,674, 13,141 um2, 52.0%
     - 67,901, 13,480 um2, 54.2%
     - 67,901, 13,482 um2, 54.2%
   * - Die area (locked goal at most 41,930 um2)
     -
     - 40,887 um2
     - 40,887 um2
   * - Idle share of full load (``make idle-power``)
     - 82.20%
     - 18.12% (missed)
     - 17.16% (missed)

The worst paths of the seventh run::

   pass setup/func/SS: 0.031286 ns, u_gate.adv_port[1]$_DFFE_PP_/QN to u_gate.entry_start[52]$_DFFE_PP_/D
   pass hold/func/FF: 0.008403 ns, u_gate.start_hi[344]$_SDFFE_PP0P_/QN to u_gate.start_hi[0]$_SDFFE_PP0P_/SI
   pass hold/func/TT: 0.017288 ns, axi_wdata[22] to u_regs.w_data_q[22]$_DFFE_PP_/D
   pass setup/shift/SS: 4.7409 ns, scan_lockup_15_0/Q to u_axi_rst_entry.stage_q$_DFF_P_/SI
   note paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only

The worst setup path runs inside the gate engine, from the slot advance's port
to the start of the entry in the lane, as in the fifth run. The gated tree
added about 100 ps of insertion delay, and its hold repair covers the paths
between the free-running registers and the gated ones (review finding G3):
hold at FF rose from +3.2 to +8.4 ps.

Project checks
--------------

The same ``make signoff`` ran the project's own checks on the seventh run's
layout:

.. code-block:: text

   XCHECK PASS rtl
   XCHECK PASS synth
   XCHECK PASS layout
   SCAN PASS          16 chains, longest 1054 flops, 1 lockup latch
   power_ratio: FAIL idle standard-cell power is 17.16% of full load, above 16%
   clock_balance: pass, axi_clk mean insertion less clk's is -7.6 ps, within 30 ps either way
   clock_balance: pass, axi_clk mean insertion less clk's is 4.7 ps, within 30 ps either way
   admit_slack: PASS  (admit decision 91.9 ps, 60 ps kept)

The failure cases of the four checks (a lost reset, a wrong chain table, the
activity of another design, a missing clock) each failed as they must, and
``make signoff`` ended with an error because of the idle power miss alone.

In the idle window 5,976 of 16,863 registers saw at least one edge, and their
edges were 4.4% of those of the ``clk`` port. The idle power splits into
1.357 mW of tree buffers that run on every edge, 0.876 mW of registers,
0.210 mW of gated tree buffers, 0.177 mW of clock gates and the rest in other
cells, 2.845 mW against 16.585 mW at full load.

Failed or not run
-----------------

* Idle power misses 16% at 17.16%, the third attempt's best figure. It stays
  in ``signoff/pending``; ``idle_power_third.rst`` gives the cause.
* In the sixth run the idle power miss stopped ``make signoff`` before the
  clock balance check, the checks' failure cases and the admission reserve.
  Commit acf0df0 makes every part run, and the seventh run ran them.
* Five mutants survived the seventh run: ``cqm_gate.sv`` lines 370 and 774
  (the slot advance's lead and the realignment's direction) and
  ``cqm_txsel.sv`` lines 547 and 590 (two of them). The realignment's
  survivor at line 774 changes the move of B only in a case that no run
  produces; the bench has no case for it yet.
