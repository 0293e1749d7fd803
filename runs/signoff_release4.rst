Fourth release run: stable clock gate names
===========================================

In the third release run (``signoff_release3.rst``) ECO 1's configuration
failed the sign-off's equivalence check on one register. This run mends the
cause, lays revision A out again, applies ECO 1 and ECO 2 again and runs the
three configurations again.

Cause
-----

Synthesis numbers the clock gates that it infers in each module in the
order in which it meets their enables. ECO 1's patch changes the transmit
selector's logic, so its synthesis numbered the selector's gates anew, and
463 of the 1,663 gates that the syntheses of revision A and ECO 1 share got
a name that the other synthesis gives to a gate of different registers. The
routed ECO netlist keeps revision A's names, and the sign-off check pairs
registers and clock gates by name, so it compared
``u_txsel.clockgate$_186`` of revision A (``inflight_word[719:712]``) with
the gate of that name in ECO 1's synthesis (``inflight_word[143:136]``).
Revision A and ECO 2 happened to share every name.

Fix
---

``tools/clock_gate_names.py`` now renames every inferred gate after the
first register behind it, in natural order of the names, right after
synthesis (commit 2d9dd6f): ``u_txsel.clockgate_inflight_word_712`` gates
``inflight_word[719:712]`` in every synthesis. The netlist and the register
record are rewritten, and ``clock_gates.tsv`` lists the old and new names.
On the third release run's netlists the renamed gates pair as follows:

.. list-table::
   :header-rows: 1

   * - Gates that two syntheses share
     - Revision A and ECO 1
     - Revision A and ECO 2
   * - Shared register sets
     - 1,663
     - 1,667
   * - Of these, named differently, before the renaming
     - 463
     - 0
   * - Of these, named differently, after the renaming
     - 0
     - 0

The renaming changes only instance names, and the synthesized netlist keeps
its 67,654 cells, but the layout came out differently from the same cells,
and three further changes followed from it:

* ECO 1's repair upsized ``remap19282`` (OR2x4 to OR2x6), and legalization
  moved it one row, which the frozen placement forbids. The repair now puts
  back any cell of revision A that it resized and legalization moved, with
  its orientation, and repairs again without it, up to three rounds
  (commits ee01c15 and 4333ed5).
* The four tie cells that ECO 1 removes carry a number that each layout
  draws anew (7144 to 7155 before, 7413 to 7418 now), so the frozen
  exceptions now match them by the register bit that they hold low
  (ee01c15).
* ECO 1 joined 16 minimum registers to a scan enable net that already drove
  230 pins, and the first sign-off run of ECO 1 on the new layout failed
  ``electrical`` with 26 SE pins at 0.431 ns against 0.32 ns in func and
  shift. Each scan enable net that the new registers join now feeds one
  BUFx4 of their own, 7 buffers in all (4333ed5).

The equivalence script in ``tools/`` turned every failure of the checker
into exit 1, so ECO 1's equivalence case, which asks for exit 1, also
passed on no answer. The script now passes the checker's code on
(b0bd19a).

Layouts
-------

Revision A synthesized to 67,654 standard cells and 12 macros, as in the
third release run. Its routed timing ECO found the decision's loads at
22.1 ps against the period less 66 ps, and its repair brought them to
77.0 ps in the ECO's own extraction. ECO 1 then adds 271 cells, removes
the four tie cells of ``port_cfg_rd_q[27:24]`` and resizes 21 cells in
place; its repair put two resized cells back in the first round. ``make
eco1-slack`` reads 37.0 ps at the decision's loads against revision A's
89.7 ps. ECO 2 adds 173 instances, 6 of them registers, and moves none.

The run
-------

The inputs were built by ``make signoff-inputs THREADS=8`` in the working
tree, on a ``build/`` that held only this run's stages. Three configurations
ran before the final layouts and are not the result:

* At ee01c15 all three started at 23:21. ECO 1 failed ``electrical`` on the
  scan enable slew, and its ``equiv`` passed (6 of 6), where the third
  release run had failed it. ECO 1 and revision B were stopped.
* At 4333ed5 ECO 1 and revision B started again at 00:15, beside revision
  A's first run, which ended ``SIGNOFF FAIL cqm: 27 passed; failed:
  clocks`` (port skew, above). ECO 1 and revision B were stopped once that
  showed, having passed every check that had ended, ``equiv`` among them.

The layouts of 692466a were then built in 7 minutes, and the three
configurations ran with ``signoff run -j 3 --record`` from 01:38, side by
side, with the own checks of revision A and ECO 1 beside them (revision B's
from 02:48, at 635c8d9, after the own checks were found to read an older
layout's netlist). Revision A's run took 2 hours 5 minutes, most of it in
the shift-mode timing audit, and ECO 1's and revision B's about 80 minutes
each.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO 1's sign-off equivalence check, before and after the renaming:

.. list-table::
   :header-rows: 1

   * - Run
     - ``equiv`` of ``cqm_eco1``
   * - Third release run, gates numbered by synthesis
     - FAIL, one register (``u_txsel.clockgate$_186``)
   * - This run, gates named after their first register
     - PASS, 6 of 6 items

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
     - Revision B
   * - Setup slack, func, SS / TT / FF
     - +27.0 / +231.4 / +292.8 ps
     - +26.9 / +231.2 / +292.8 ps
     - +26.9 / +231.4 / +292.8 ps
   * - Hold slack, func, SS / TT / FF
     - +18.2 / +12.0 / +6.7 ps
     - +18.5 / +12.4 / +7.0 ps
     - +18.5 / +12.4 / +7.0 ps
   * - Shift setup, SS
     - +4.73 ns
     - +4.73 ns
     - +4.73 ns
   * - Power in the workload window, TT
     - 69.7 mW (62.4 mW macros)
     - 69.8 mW
     - 69.8 mW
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
     - 271
     - 173 (ECO 2 alone)
   * - Idle power (own check)
     - 17.53%, missed
     - 17.52%, missed
     - 17.55%, missed
   * - Clock balance, axi_clk less clk, SS / FF (own check)
     - +1.0 / +3.2 ps
     - +1.1 / +3.3 ps
     - +1.0 / +3.2 ps
   * - Four-state reset on RTL, synthesis and layout; scan shift (own checks)
     - pass
     - pass
     - pass
   * - Admission reserve at the decision's 1,678 loads (own check)
     - 89.7 ps (60 ps wanted)
     - 37.0 ps left (``make eco1-slack``)
     -
   * - Equivalence to the patched RTL (own checks)
     -
     - EQUIVALENT (``make eco1-equiv``)
     - team's check: no answer (exit 2) in 900 s; open tools: EQUIVALENT, 18,006 register bits paired, proof 397 s

Revision A's port registers of ``clk`` lie at most 42.8 ps from the clock's
mean at the slow corner by the project's clock balance check, and the
sign-off's ``clocks`` passed on all three layouts. The same six mutants
survive as in the third release run: ``cqm_gate.sv`` 791 and 372 and
``cqm_txsel.sv`` 590 over all modules, and ``cqm_txsel.sv`` 590 and 547
(twice) in control logic, at revision B's line numbers 836, 376, 593 and
550.

The failure cases of the own checks failed as they must on revision A: the
four-state reset with a lost reset, scan shift against a wrong chain table,
idle power on activity of another design, clock balance without
``axi_clk``, and the admission reserve raised above any slack. On revision B
the open tools' equivalence case, the netlist with one inverted gate, was
found different at ``u_gate.miss_port_q[3]``, and the register check failed
on ECO 1's layout. ECO 1's equivalence case, its netlist against revision
A's RTL, ended with no answer (exit 2, 13,727 registers without a partner,
no run reaching a port where the netlists differ) and not with a
difference, so it failed its own rule. Three more attempts outside the
make rules, on copies of the inputs, gave no answer either: without the
synthesis hints (900 s), with the resets named (900 s, and after the
sign-off runs at 8 threads with a 2,400 s budget, whose search for a
relation used it up at 1,726 s), and with registers paired by name, which
left 34,683 registers unpaired against the word-level reference. With the
resets named, ``make eco1-equiv``'s own job on the good netlist still
passed, in under a minute. Every own-check step that failed is listed here: idle
power on all three revisions, the team's equivalence check and its case on
revision B, and ECO 1's equivalence case.

The layout picture (``doc/layout.png``) is drawn by
``scripts/layout_picture.tcl`` from revision B's ``final.def`` of this run.

CI (``bash .ci/run`` with an empty ``HOME``) passed on a fresh clone of
8289163 in 5 minutes 50 seconds, 9 steps passed, none failed, among them
the clock gate renaming on a netlist with a fault.

ECO 1's equivalence case after the run
--------------------------------------

ECO 1's equivalence case asks for a difference between ECO 1's routed
netlist and revision A's RTL, and the team's checker gave no answer. Four
more attempts were made on copies of this run's inputs, at 4 threads with a
1,800 s budget each, all outside the make rules, and all ended with no
answer (exit 2): with the AXI4-Lite write and read addresses held at port
0's PORT_CFG word and all write strobes set, so that the checker's runs
would write and read the word that ECO 1 widens (no run reached a port,
200 s); the same with the resets named (the search for a relation used the
budget up at 1,289 s); the same with the checker's search budget set to
120 s, which did not shorten that search (1,306 s); and the resets named
alone, with that search budget (1,308 s). With these, eight attempts besides the case's own runs have
given no answer, and the case stays open in ``signoff/pending``.

The open tools' check now stands in for it (commit ad72411). It paired
registers by name and stopped on any register without a partner; such a
register is now cut into a free input of its side, with an unused input of
the same name on the other side, so a pass still proves the netlist equal
for any value of it, and a register that an output or a paired next state
reads shows as a difference. Both runs below are on this run's ECO 1
layout (``build/eco1/layout/cqm_no_scan.v``, layout of 692466a), with the
scripts of ad72411:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco1-seq-equiv-case``: the netlist against revision A's RTL
     - DIFFERENT (exit 1), as the case asks: 17,936 register bits paired,
       the 64 bits of ``u_regs.minimum_q`` without a partner and cut; the
       prover reports the next state of ``u_regs.port_cfg_rd_q[24]`` to
       ``[26]``, the new field of the configuration word, different (80 s
       of proof, models 44 s and 168 s)
   * - ``make eco1-seq-equiv``: the netlist against the patched RTL
     - EQUIVALENT (exit 0): all 18,000 register bits paired, none cut;
       469 s of proof, models 53 s and 177 s
   * - ``make eco2-seq-equiv-case``: revision B's inverted-gate netlist
     - DIFFERENT (exit 1) at ``u_gate.miss_port_q[3]``, as before the change
       (all 18,006 register bits paired)
   * - ``make seq-equiv-pairs-case`` (three small designs in
       ``tests/cases``)
     - a register without a partner that the output reads differs at
       ``y``; an unread one passes

A difference of this check is a compare point that differs while the
paired registers agree, as in a combinational equivalence check of a
netlist: here the configuration read differs once the minimum register
holds a value that revision A cannot store. It is not a trace from reset.
No check that the team's checker makes was replaced: ``make
eco1-equiv-case`` still runs in ``own-checks-eco1`` and still fails its
rule, beside the two open-tool targets.

CI (``bash .ci/run`` with an empty ``HOME``) passed on a fresh clone of
ad72411 in 6 minutes 42 seconds, 10 steps passed, none failed, among them
the register pairing on the three small designs.
