Fourth whole sign-off run
=========================

The fourth whole ``signoff run signoff/cqm.toml --record`` ran from 17:47 to
18:53 at 10 threads (signoff 1.6d), with HEAD at commit 79bcbaf, on the
layout of the RTL of commit 1f4b96a. The layout was rebuilt from the
committed files on an empty ``build/`` (``make finish views THREADS=8``); its
eco stage read setup 23.0 ps and hold 4.6 ps, the figures of the first build
of that RTL, so it is the layout that the slack runs in
``second_review.rst`` judged. The verdict was **SIGNOFF PASS**, 28 checks
passed and six not applicable. It took 66 minutes and wrote
``runs/signoff.csv``. The third whole run, stopped on a failed design check,
is described in ``second_review.rst``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +30.7 / +275.9 / +318.2 ps; worst path ``u_admit.e1_hot[11]`` to
       ``u_admit.occ[142]``
   * - Hold slack, func, SS / TT / FF
     - +24.8 / +13.5 / +3.2 ps; worst at FF from ``tod_ns[1]``
   * - Setup slack, shift, SS
     - +4.69 ns
   * - Clock skew, port skew, clock slew
     - 35.1 ps, 16.6 ps (FF, at most 53.3), 25.9 ps (TT, at most 60)
   * - Static IR drop
     - 0.92% on VDD, 0.98% on VSS (6.9 mV)
   * - Power in the workload window (TT)
     - 107.5 mW, of it 82.9 mW in the macros
   * - Coverage
     - 99.44% of lines (1,418 of 1,426), 98.99% of branches (490 of 495)
   * - Mutants, all / control
     - 27 of 30 (85% needed), 16 of 20 (14 needed)
   * - Die, core, utilization
     - 257.8 x 162.6 um, 253.7 x 158.2 um, 52.0%
   * - Cells synthesized, placed
     - 75,674 standard cells and 12 macros, 87,438 placed (taps and fill
       aside), 13,141 um2
   * - Wire, vias, router and DRC violations
     - 775,195 um on M2 to M7, 1,010,021 vias, 0, 0
   * - Bench goals
     - enqueue 1.0 and transmit 1.0 per cycle, release latency 7 cycles,
       close event 6 cycles (22 at worst with aligned ports)

Mutant survivors, each still without a test that catches it:

- ``cqm_rf_128x64.sv`` line 26: a next-pointer write address bit stuck at 1
  in the write register's hold term.
- ``cqm_txsel.sv`` line 575: ``fetch_resume`` stuck at 0 in the
  next-pointer read enable, and ``np_ren[0]`` stuck at 1 (control).
- ``cqm_gate.sv`` line 311: ``adv_direct`` stuck at 0 in the gate timer's
  lead.
- ``cqm_txsel.sv`` line 532: two bits of ``cand_onehot_q`` stuck at 0 in the
  resume issue term (control).
- ``cqm_gate.sv`` line 188: the ``ST_INIT`` compare stuck at 0 in the
  slot-closed signal that admission reads (control).

Two more were set aside by the command's rule (idle RAM pins, unused reads or
word order) and redrawn.

Not judged by this run, and measured by the project's own checks on the same
build (``make checks``, ``make clock-balance`` and
``scripts/admit_slack.tcl``, run on commit 79bcbaf beside it): four-state
reset on the RTL, synthesized and routed netlists passes; scan shift through
16 chains passes; clock balance passes (axi_clk mean insertion 3.5 ps below
clk's at SS, 5.2 ps above at FF, within 30 ps; clk port registers 19.9 ps
apart at SS); idle power is 82.20% of full load against 16% (missed); the
admission reserve of review finding R9 is 35.4 ps against 60 ps (missed).
