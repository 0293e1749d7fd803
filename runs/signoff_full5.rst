Fifth whole sign-off run
========================

The fifth whole ``signoff run signoff/cqm.toml --record`` ran from 18:57 to
21:02 at 10 threads (signoff 1.6d), with HEAD at commit 439d7eb. Its layout
is that of the fourth run (RTL of commit 1f4b96a) after the routed timing ECO
of commit 439d7eb, which keeps review finding R9's admission reserve. The
ECO resized 54 cells, 49 of them to a faster threshold voltage, and routed
197 nets again with no router violation. The verdict was **SIGNOFF PASS**,
28 checks passed and six not applicable. The run took 125 minutes, against
66 for the fourth, because bench runs and the project's own checks
ran beside it and the single-threaded timing audit finished last. It wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, lvs
   PASS  rtl, power, routing, gatesim, coverage, electrical, parasitics
   PASS  slack, corners, ir, drc, mutants, equiv, macros, exceptions
   PASS  constrained, clocks, sdc, bench, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Fourth and fifth runs
   :header-rows: 1

   * - Figure
     - Fourth (79bcbaf)
     - Fifth (439d7eb)
   * - Setup slack, func, SS / TT / FF
     - +30.7 / +275.9 / +318.2 ps
     - +33.4 / +275.9 / +318.3 ps
   * - Worst setup path at SS
     - ``u_admit.e1_hot[11]`` to ``u_admit.occ[142]``
     - ``u_gate.lane_port[8]`` to ``u_gate.entry_start[31]``
   * - Hold slack, func, SS / TT / FF
     - +24.8 / +13.5 / +3.2 ps
     - +24.8 / +13.5 / +3.2 ps
   * - Setup slack at the admit decision (``scripts/admit_slack.tcl``)
     - 35.4 ps (missed, 60 needed)
     - 93.5 ps (met)
   * - Clock skew, port skew, clock slew
     - 35.1 ps, 16.6 ps, 25.9 ps
     - 35.1 ps, 16.6 ps, 25.9 ps
   * - Static IR drop (VSS)
     - 0.98% (6.9 mV)
     - 0.98% (6.9 mV)
   * - Power in the workload window (TT)
     - 107.5 mW
     - 107.5 mW
   * - Coverage, lines / branches
     - 99.44% / 98.99%
     - 99.44% / 98.99%
   * - Mutants, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - Standard-cell area, utilization
     - 13,141.1 um2, 52.0%
     - 13,141.4 um2, 52.0%
   * - Wire, vias, router and DRC violations
     - 775,195 um, 1,010,021, 0, 0
     - 775,213 um, 1,010,183, 0, 0

The project's own checks on the fifth run's layout, run beside it
(``make checks``, ``make clock-balance``, ``scripts/admit_slack.tcl``):
four-state reset on the RTL, synthesized and routed netlists and scan shift
through 16 chains pass; clock balance passes (axi_clk mean insertion 3.5 ps
below clk's at SS and 5.2 ps above at FF); idle power is 82.20% of full load
against 16% (missed, in ``signoff/pending``).

The mutation check drew the same mutants as in the fourth run and left the
same seven survivors. Reading the RTL against them gave this, which is
reasoning and not a proof:

- ``cqm_gate.sv`` line 188, the ``ST_INIT`` term of the slot-closed signal:
  observable. The idle run now changes port 6 from S 10 to S 8 at an event
  and offers frames of the released slot while the port initializes (commit
  c3196d3). A copy of the RTL with the term removed for every port fails it.
  The mutation check, however, draws the term of port 12 alone (the
  unrolled compare of ``state[12]``), and a run of lock, design, bench,
  coverage and mutants on commit 94be6d8 still listed it as a survivor.
  Commit 46bc661 runs the case on port 12 as well. A run of lock, design,
  bench, coverage, mutants and gatesim on that commit catches it in the idle
  run: 27 of 30 and 17 of 20, and every bench run passed on the
  synthesized and routed netlists from four starts (gatesim).
- ``cqm_txsel.sv`` line 532, two bits of the resume issue term: only the
  cycles of descriptor-bank reads change. The resume descriptor is read once
  or twice more, and the values and order at the ports stay the same. The
  specification bounds neither resume nor preemptable fetch latency, so no
  test in its terms catches them.
- ``cqm_gate.sv`` line 311, ``adv_direct`` in the timer lead: the lead is
  used only when a gate control list read of the port is captured, and no
  such read can be in flight in the cycle after a direct release.
- ``cqm_txsel.sv`` line 575, the next-pointer read enable (two mutants): an
  extra read never lands in the cycle in which a list fetch takes its next
  pointer, and reads have no side effect.
- ``cqm_rf_128x64.sv`` line 26, a write address bit held while not
  writing: the address reaches the macro only with the write enable, and it
  was loaded in the cycle of that write.
