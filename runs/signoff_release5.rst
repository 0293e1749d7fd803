Fifth release run: ECO 2's clear register named as synthesis names it
=======================================================================

The fourth release run (``signoff_release4.rst``) left the team's
equivalence check of revision B (``make eco2-equiv``) without an answer.
Commit 906fd9f mends its cause in ECO 2's script. This run builds every
input again from committed files, on a new machine with an empty
``build/``, and runs the three configurations and their own checks again.

Cause
-----

ECO 2's script added its six new registers with the suffix that synthesis
gives an enabled flop with synchronous reset (``$_SDFFE_PP0P_``). The
launch-miss flag and port registers are such flops, but the registered
clear loads in every cycle of its clock, and the synthesis of the patched
RTL names it ``u_regs.miss_clear_q$_SDFF_PP0_``. The team's checker pairs
registers by name or by behaviour, and found no relation between the
registers at all (exit 2) in every attempt since ECO 2 was first applied
(``eco2.rst``). With only that name changed, on a copy of the fourth
release run's netlist, it proved the netlist in about a minute, so the name
was the cause. The sign-off command's own equivalence check and the open
tools' check had passed on the same netlist before the change.

Fix
---

``add_registers`` in ``eco/eco2/launch_miss.tcl`` now takes the suffix of
each register, and ``eco/eco2/check_registers.tcl`` looks for the clear
register by its new name (906fd9f). The change renames one instance: laid
out again at 8 threads, ECO 2's ``final.def`` differed from the fourth
release run's in that name alone.

The run
-------

The machine was new, so ``build/`` (a link to ``/var/cache/cqm-b5``) started
empty. ``make signoff-inputs THREADS=8`` at 906fd9f built revision A's
synthesis and layout, the views, ECO 1's and ECO 2's sources, syntheses and
layouts in 15 minutes 51 seconds. Synthesis gave 67,654 standard cells for
revision A and 69,248 for revision B's patched RTL, as in the fourth release
run.

The three configurations started at 07:25 side by side with ``signoff run
-j 4 --record``, beside ``make own-checks-b CHECK_THREADS=2``. Revision B's
run was killed by the kernel for want of memory after 10 minutes (three
runs side by side in their early steps; the machine has 47 GB), having
passed 7 checks. It started again at 08:50 with ``-j 5``, once ECO 1's run
had ended, beside revision A's run and ``make own-checks-eco1
CHECK_THREADS=2``. ``make own-checks-a CHECK_THREADS=2`` ran after revision
A's run. Later commits change only documents, pending rows and run records.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote each configuration's figures to ``runs/signoff.csv``.
The file came out unchanged for all three, so every recorded figure (slack,
power, area, wire length, cell counts, bench figures) is the fourth release
run's, and the figures of ``signoff_release4.rst`` stand for this run.
Revision A's run took 2 hours 2 minutes, ECO 1's 85 minutes and revision
B's second start 76 minutes. The sign-off's ``equiv`` passed on all three
(revision B: all 16,969 registers' next states proved equal to the
synthesized netlist), and its mutation check caught 28 of 30 and 17 of 20
in control logic on each, with the five survivors of
``mutant_survivors.rst``. The layout picture, drawn again from revision B's
``final.def`` by ``scripts/layout_picture.tcl``, is the same file as
``doc/layout.png``.

Own checks
----------

Every own check gave the fourth release run's result, with the same
figures:

* Four-state reset on RTL, synthesis and layout, scan shift through all 16
  chains and the clock balance (axi_clk less clk +1.0 ps at SS and +3.2 ps
  at FF on revision A and B, +1.1 and +3.3 ps on ECO 1) pass on all three.
* The admission reserve is 89.7 ps on revision A.
* Idle power fails on all three: 17.53% on revision A, 17.52% on ECO 1 and
  17.55% on revision B, against 16%.
* ECO 2's register check passes on revision B and fails on ECO 1's layout,
  its case, with six registers missing.
* The open tools' equivalence check proves ECO 1's netlist (18,000 register
  bits paired, 724 s of proof) and revision B's (18,006 paired, 746 s), and
  its cases report the differences as they must: ECO 1's netlist against
  revision A's RTL at the next state of ``u_regs.port_cfg_rd_q[24]`` to
  ``[26]``, with the 64 bits of ``u_regs.minimum_q`` cut into free inputs
  (109 s), and revision B's inverted-gate netlist at
  ``u_gate.miss_port_q[3]`` (141 s).
* Revision A's failure cases fail as they must: four-state reset with a
  lost reset, scan shift against a wrong chain table, idle power on
  activity of another design, clock balance without ``axi_clk``, and the
  admission reserve raised above any slack.

Every own-check step that failed is listed here: idle power on all three
revisions, and ECO 1's equivalence case (below).

The team's equivalence check and its failure cases
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result in this run
   * - ``make eco2-equiv``: revision B's routed netlist against its patched
       RTL
     - EQUIVALENT (exit 0) in 64 s at 2 threads; no answer in every
       attempt before 906fd9f
   * - ``make eco2-equiv-case``: the same netlist with one port-selection
       gate inverted
     - no answer (exit 2) in 781 s, 13,461 registers without a partner;
       the case takes any report without a proof as its failure, so it
       passes, but the checker does not report the difference
   * - ``make eco1-equiv``: ECO 1's routed netlist against its patched RTL
     - EQUIVALENT (exit 0) in 96 s at 2 threads
   * - ``make eco1-equiv-case``: ECO 1's routed netlist against revision A's
       RTL, which must end in a difference (exit 1)
     - no answer (exit 2) in 395 s, 13,385 registers without a partner, so the case fails its rule

Two more attempts at ECO 1's case were made beside the run, on copies of
its inputs, at 2 threads with a 900 s budget, outside the make rules. Both
ended with no answer (exit 2):

* with the hints of revision A's synthesis in place of ECO 1's, since the
  reference is revision A's RTL and the netlist keeps revision A's names
  (308 s, 13,385 registers without a partner);
* in the checker's mode that compares both designs from reset, with both
  resets held for 8 cycles and revision A's hints, so that a run from
  reset could write and read the widened configuration word (the budget
  was used up, 13,511 registers without a partner).

With ECO 2's inverted-gate case also ending with no answer, the checker has
reported neither of the two real faults in this design as a difference.
Both failure cases stay in ``signoff/pending``; the open tools' cases report
both differences (table above) and stand in for them.

CI (``bash .ci/run`` with an empty ``HOME``) passed on a fresh clone of
c1da9e1 in 10 minutes 3 seconds, 10 steps passed, none failed.
