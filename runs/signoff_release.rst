Release run: revisions A and B
==============================

The release run is ``make signoff THREADS=8 SIGNOFF_THREADS=3
CHECK_THREADS=2 SIGNOFF_ARGS=--record`` from a fresh clone of commit 47abf46
with an empty ``build/`` (signoff 1.6d), started at 14:35. It rebuilt
synthesis and revision A's layout with its routed timing ECO, ECO 1 on A's
routed database and ECO 2 on ECO 1's, the patched sources and their
synthesis, and the views of both revisions (three Liberty corners each,
each written in a session of its own), all in 20 minutes. From 14:56 it ran
the three sign-off configurations and the three revisions' own checks side
by side.

Two things went wrong in it, and two runs of single configurations complete
it:

* Revision B's sign-off failed ``electrical``: the slew at the far ends of
  the new flag and port registers' read wires was 0.332 and 0.326 ns at the
  slow corner, over Liberty's 0.32 ns. Commit d307e5c puts a BUFx4 beside
  each of those registers (ECO 2 then adds 211 cells), and revision B's
  configuration and own checks ran again in a clone of that commit, with
  revision A's and ECO 1's build of the release run copied in and ECO 1 and
  ECO 2 rebuilt by ``make`` (identical counts), from 16:05.
* Three sign-off runs side by side, the own checks and a sixth attempt at
  ECO 2's equivalence outside the run filled the machine's 47 GB, and the
  kernel stopped ECO 1's sign-off at 15:03 for want of memory. ECO 1's
  configuration ran again in the release clone from 16:10.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (release run)
     - ECO 1 (its configuration again)
     - Revision B (its configuration again, d307e5c)
   * - Verdict of the sign-off command
     - 23 passed, none failed; not ended when this was written: clocks, sdc, constrained, exceptions, goals, record
     - PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - 27 passed, none failed; not ended when this was written: mutants, goals, record
   * - Setup slack, func, SS / TT / FF
     - +31.3 / +224.2 / +283.5 ps
     - +29.0 / +223.0 / +284.4 ps (first whole run of ECO 1, same layout)
     - +29.7 / +224.4 / +284.3 ps
   * - Hold slack, func, SS / TT / FF
     - +29.0 / +17.3 / +8.4 ps
     - +28.8 / +17.3 / +8.3 ps (first whole run of ECO 1)
     - +28.4 / +17.2 / +8.1 ps
   * - Shift setup, SS
     - +4.74 ns
     - +4.74 ns
     - +4.74 ns
   * - Static IR drop, worst rail
     - 0.62% (4.36 mV)
     - 0.62% (4.36 mV)
     - 0.62% (4.36 mV)
   * - Placed cells
     - 86,237
     - 86,494
     - 86,701
   * - ECO instances (added + moved)
     -
     - 267
     - 211 (ECO 2 alone)
   * - Idle power (own check)
     - 17.16%
     - 17.15%
     - 17.17%
   * - Clock balance, axi_clk less clk (own check)
     - -7.6 ps SS, +4.7 ps FF
     - -7.7 ps SS, +4.7 ps FF
     - -7.9 ps SS
   * - Four-state reset on RTL, synthesis and layout; scan shift (own checks)
     - pass
     - pass
     - pass
   * - Equivalence to the patched RTL (own check)
     -
     - EQUIVALENT
     - no answer (exit 2), in both of this run's attempts
   * - Admission reserve (own check, revision A only)
     - 91.9 ps (60 ps wanted)
     -
     -

The mutants that survived on revision A: three over all modules
(``cqm_gate.sv`` 774 and 370, ``cqm_txsel.sv`` 590) and three in control
logic (``cqm_txsel.sv`` 590 and 547, twice), 27 of 30 and 17 of 20 caught.

Own checks ran as ``own-checks-a``, ``own-checks-eco1`` and
``own-checks-b`` (logs in ``build/signoff_logs``). Every failure case failed as
it must: the four-state reset on RTL with a lost reset, scan shift against a
wrong chain table, idle power on activity of another design, clock balance
without ``axi_clk``, ECO 1's netlist against revision A's RTL, and ECO 2's
register check on ECO 1's layout. ECO 2's equivalence case shows nothing,
since the check gives no answer on the good netlist either.

The figures of ``runs/signoff.csv`` come from the configurations that ended
with ``--record`` in these runs; a configuration that had not ended when the
record was written has no rows there yet, and its ``record`` check then fails
until a run with ``--record`` is committed.
