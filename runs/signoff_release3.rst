Third release run: gate events, core-reset writes and the admission reserve
===========================================================================

Four defects of revision A's RTL, which revision B inherits, and a reserve
check that covered only part of the admit decision's loads were mended in
commits 5509274 to 98697ac. They change the RTL and the flow, so revision A
was synthesized and laid out again, ECO 1 and ECO 2 were applied again to
the new routed databases, and the three sign-off configurations ran again.

Repairs
-------

Gate bits of ports due together
   The gate engine loaded an event's gate bits only when the release
   arbiter or the event arbiter reached its port, one port a cycle, so with
   sixteen ports due in one cycle grants of a class that the event had
   closed were still decided up to sixteen cycles later. Each port's due
   edge is now registered (``ev_take``) and loads the armed entry's gate
   bits on every port in the same cycle, so they take effect in cycle k+2.
   Revision B dates a launch miss to ``ev_take``, so misses of ports due
   together fall in one cycle and the lowest port is recorded.

A backward step two cycles before an event
   The due flag was recomputed from the time of day every cycle, so a step
   back that reached the pin in cycle k-2 reopened slot N while it was
   being released. The flag now holds until the event is released or
   counted as owed.

A write answered in cycle r+3 of a core reset
   The register file applied a write and raised its acknowledge at one
   edge, and the reset copy cleared both at the ``axi_clk`` edge that took
   the acknowledge. The acknowledge now drops while ``rst_next_n`` is low,
   so the request stays up and the access runs after the reset.

``a_merge_epoch`` after a change of S
   The assertion required equal epoch bits, which a change of S legally
   breaks. It now checks that every frame merges within the 64 slots from
   its port's N, skipping an op whose port was renumbered between decision
   and merge.

The bench runs each case after an existing run, since the sign-off allows
twelve runs (commit 27bf045). Poppy, assertions on, seed 1:

.. list-table::
   :header-rows: 1

   * - Run and case
     - RTL of 957c62d
     - Repaired RTL
   * - ``release_latency``, then sixteen ports due together
     - FAIL, 26 mismatches (grants of closed classes 2 to 16 cycles after k)
     - PASS
   * - ``reset_core``, then writes around short core resets
     - FAIL, 10 mismatches (5 CTRL and 5 PORT_CFG writes answered in r+3 lost)
     - PASS
   * - ``review_behind``, then steps back at k-6 to k-1
     - FAIL, 3 mismatches (a frame decided in k+1 joined the released word)
     - PASS
   * - ``review_append``, then changes of S with frames queued
     - FAIL, 135 firings of ``a_merge_epoch``; the model's checks pass
     - PASS

The new ``a_merge_epoch`` fired four times in ``refusals`` on a copy of the
admission unit whose horizon was doubled.

Admission reserve
-----------------

The reserve check and the routed timing ECO now take every register input
and clock gate enable that the admit decision loads, 1,678 endpoints found
as those that both the alpha field and the selected occupancy reach
(``scripts/admit_loads.tcl``). On the layout of 957c62d the old four groups
kept 91.9 ps and all loads 47.9 ps, worst at ``u_admit.e1_occ[10]``.

Layouts
-------

Revision A synthesized to 67,654 standard cells and 12 macros. Its routed
timing ECO found the decision's loads at 33.3 ps against the period less
66 ps, and its repair brought them to 77.6 ps in the ECO's own extraction.

ECO 1 failed three times on the new layout. Synthesis had split the
threshold decision into two nets that meet in an AND4, and the script
stopped (commit dbeb5f5 joins such terms). The repair after the clock tree
had also copied the decision onto a remapped inverter that feeds the
admission path, which the search from the refusal register alone missed:
the sign-off's equivalence check found 2,254 registers whose next state
differed (commit ebed0fe searches from every load of the decision). A
remapped partial copy of the enable select, tested on port 0 alone, then
let the patched netlist admit frames of disabled ports, and 2,495 registers
differed (commit 076fed0 tests every port). ECO 1 then adds 262 cells,
removes the four tie cells of ``port_cfg_rd_q[27:24]`` and resizes six
cells in place, and ``make eco1-slack`` reads 31.1 ps at the decision's
loads against revision A's 88.5 ps. ECO 2 adds 153 instances (147 by its
script's count of gates and buffers, and 6 registers), against 211 before,
because the event strobe is now one register per port.

One register still differs in ECO 1's sign-off equivalence check, the
inferred clock gate ``u_txsel.clockgate$_186``. In revision A's synthesis,
whose names the routed ECO netlist keeps, that gate drives
``inflight_word[719:712]``, and in ECO 1's own synthesis a gate of the same
name drives ``inflight_word[143:136]``, so the check compares two different
gates. The team's check (``make eco1-equiv``), which matches registers by
function, proves ECO 1's netlist equivalent to the patched RTL.

The run
-------

The inputs were built by ``make signoff-inputs THREADS=8`` in a fresh clone
of b4d967e with an empty ``build/``, from 17:27. The clone was then brought
to each of the ECO 1 and bench commits above, and make redid the stages
whose inputs had changed. Revision A's layout was not rebuilt after
b4d967e, since no later commit changes its inputs. A first start of
``make signoff`` at dbeb5f5 was stopped when revision A's configuration
failed ``design`` (sixteen bench runs, twelve allowed) and ECO 1's failed
``equiv`` and ``frozen``. The configurations then ran one by one rather than
through ``make signoff``: revision A with ``signoff run signoff/cqm.toml -j 3
--record`` from 18:42 at commit ebed0fe, ECO 1 and revision B the same way
side by side from 20:09 at commit 98697ac, and the own checks of each
revision (``make own-checks-a``, ``own-checks-eco1``, ``own-checks-b`` with
``CHECK_THREADS=1``) beside them. Revision A's run took 98 minutes, ECO 1's
and revision B's about 70 each.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cqm_eco1 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
     - Revision B
   * - Setup slack, func, SS / TT / FF
     - +39.0 / +212.7 / +279.2 ps
     - +23.1 / +214.1 / +279.2 ps
     - +22.6 / +212.4 / +279.3 ps
   * - Hold slack, func, SS / TT / FF
     - +27.4 / +12.9 / +7.2 ps
     - +27.4 / +12.9 / +7.2 ps
     - +27.4 / +12.9 / +7.2 ps
   * - Shift setup, SS
     - +4.73 ns
     - +4.73 ns
     - +4.73 ns
   * - Power in the workload window, TT
     - 69.9 mW (62.4 mW macros)
     - 70.0 mW
     - 70.0 mW
   * - Static IR drop, worst rail
     - 0.62% (4.35 mV)
     - 0.62% (4.35 mV)
     - 0.62% (4.35 mV)
   * - Coverage, lines / branches
     - 99.47% / 99.03%
     - 99.47% / 99.03%
     - 99.48% / 99.05%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - ECO instances (added + moved)
     -
     - 262
     - 153 (ECO 2 alone)
   * - Idle power (own check)
     - 17.09%, missed
     - 17.09%, missed
     - 17.11%, missed
   * - Clock balance, axi_clk less clk, SS / FF (own check)
     - +13.0 / +7.3 ps
     - +13.0 / +7.3 ps
     - +12.9 / +7.2 ps
   * - Four-state reset on RTL, synthesis and layout; scan shift (own checks)
     - pass
     - pass
     - pass
   * - Admission reserve at the decision's 1,678 loads (own check)
     - 88.5 ps (60 ps wanted)
     - 31.1 ps left (``make eco1-slack``)
     -
   * - Equivalence to the patched RTL (own checks)
     -
     - EQUIVALENT (``make eco1-equiv``)
     - team's check: no answer (exit 2) in 900 s; open tools: EQUIVALENT, 18,006 register bits paired, proof 457 s
   * - New registers on leaf gates and chains (own check)
     -
     -
     - pass, 6 registers

Revision A's worst setup path runs from ``u_gate.entry_data[40]`` to
``u_gate.event_time[573]``, and its worst hold path from ``axi_awaddr[4]``.
The same six mutants survive as in the second release run, at the new line
numbers: ``cqm_gate.sv`` 791 and 372 and ``cqm_txsel.sv`` 590 over all
modules, and ``cqm_txsel.sv`` 590 and 547 (twice) in control logic.

The failure cases of the own checks failed as they must on revision A: the
four-state reset with a lost reset, scan shift against a wrong chain table,
idle power on activity of another design, clock balance without ``axi_clk``,
and the admission reserve raised above any slack. ECO 1's equivalence case,
its netlist against revision A's RTL, ended with no answer (exit 2, 6,513
points differing with 13,751 registers unpaired) instead of a difference
(exit 1), so its rule failed. On revision B the open tools' equivalence
case, the netlist with one inverted gate, was found different at
``u_gate.miss_port_q[3]``, and the team's check gave no answer on it as on
the good netlist. Every own-check step that failed is listed here: idle
power on all three revisions, the team's equivalence check and its case on
revision B, and ECO 1's equivalence case.

The layout picture (``doc/layout.png``) is drawn by
``scripts/layout_picture.tcl`` from revision B's ``final.def`` of this run.

CI (``bash .ci/run`` with an empty ``HOME``) passed on a fresh clone of
98697ac in 5 minutes 48 seconds, 8 steps passed, none failed.
