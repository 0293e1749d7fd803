Second whole sign-off run
=========================

The second whole ``signoff run signoff/cqm.toml --record`` ran from 10:24 to
12:02 at 10 threads, with HEAD at commit d2ebfc7, on the layout of commit
5095eca (RTL of that commit, flow with the routed ECO stage and the fixed
scan join). It took 98 minutes, most of them in the single-threaded audit of
the clocks, SDC and exceptions checks. The verdict was SIGNOFF FAIL with 27
checks passed and one failed, mutants, which ``signoff/pending`` now lists,
so the same results read SIGNOFF OPEN. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +31.0 / +241.2 / +296.0 ps
   * - Hold slack, func, SS / TT / FF
     - +34.7 / +15.2 / +6.3 ps
   * - Setup slack, shift, SS
     - +4.75 ns
   * - Clock skew, port skew, clock slew
     - 32.0 ps, 13.3 ps, 25.7 ps
   * - Static IR drop
     - 1.10% (7.7 mV)
   * - Power in the workload window
     - 107.8 mW, of it 82.9 mW in the macros
   * - Coverage
     - 99.58% of lines, 99.19% of branches
   * - Mutants, all / control
     - 24 of 30 (85% needed), 16 of 20 (14 needed)
   * - Die, core, utilization
     - 258.1 x 162.8 um, 254.0 x 158.5 um, 52.0%
   * - Cells synthesized, placed
     - 75,249 standard cells and 12 macros, 87,134 placed
   * - Wire, vias, router and DRC violations
     - 783,586 um on M2 to M7, 1,000,495 vias, 0, 0
   * - Bench goals
     - enqueue 1.0 and transmit 1.0 per cycle, release latency 7 cycles

Mutant survivors: the stage-load term of the link unit's look-ahead of the
next E1 word (``cqm_link.sv`` line 223), a next-pointer write address bit
held while idle (``cqm_rf_128x64.sv`` line 26), the reset value of one list's
chase flag (``cqm_txsel.sv`` line 214), the resume fetch's next-pointer read
(``cqm_txsel.sv`` line 575), the direct-release term of the gate timer's lead
(``cqm_gate.sv`` line 311) and the resume request after its fetch
(``cqm_txsel.sv`` line 711). The earlier run on the layout of commit b7cbee1,
whose RTL drew other mutants, caught enough; the RTL of commit 5095eca moves
the draw.

Not judged by this run, and measured by the project's own checks on the same
layout: idle power 82.05% of full load against 16% (missed), clock balance
7.6 ps at SS and 8.7 ps at FF (met), scan shift through 16 chains (passes),
four-state reset on RTL, synthesized and routed netlists (passes), and the
admission slack of review finding R9, 47.7 ps against 60 ps (missed).

After the run, two bench checks (commits a48d8d7 and 7b319a0) catch the
stage-load term and the resume request: a run of lock, design, bench, coverage
and mutants on the RTL of commit 5095eca then caught 26 of 30 and 16 of 20,
and the mutant row left ``signoff/pending``. The other four survivors change
nothing that an output shows: an address bit that the memory ignores while
idle, a reset value overwritten in the first cycle, a read that nothing uses,
and a timer term whose cycle never meets a read.
