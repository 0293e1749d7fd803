Second release run: revisions A, ECO 1 and B
============================================

The second release run is ``make signoff THREADS=8 SIGNOFF_THREADS=4
CHECK_THREADS=1 SIGNOFF_ARGS=--record`` from a fresh clone of commit a759ac8
with an empty ``build/`` (signoff 1.6d). Its inputs were built first by
``make signoff-inputs THREADS=8`` in the same clone, from 18:22 to 18:36:
synthesis and revision A's layout with its routed timing ECO, ECO 1 on A's
routed database, ECO 2 on ECO 1's, the patched sources and their synthesis,
and the views of both revisions, three Liberty corners each, each written in a
session of its own. The sign-off runs started at 18:37.

The first form of ``make signoff`` started the three configurations side by
side. At 18:47 the kernel stopped revision B's run for want of memory: each
sign-off run holds about 9 GB besides its tools, and three of them with the
own checks filled the machine's 47 GB. Commit 8845504 queues the
configurations two at a time (``SIGNOFF_JOBS = 2``), so that the third takes
the first free slot. The clone was brought to that commit, and revision B's
configuration ran with ``--record`` from 20:27, when ECO 1's run ended, as the
queue now starts it. Revision A and ECO 1 were not run again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision A's run took 7,944 s, most of it in the single-threaded timing
audit of the slow corner (clocks, sdc, constrained, exceptions), which ran
from 19:21 to 20:49. ECO 1's took 5,975 s and revision B's 5,531 s.
The ``record`` check is not applicable in a run that writes the record; the
figures that each run wrote to ``runs/signoff.csv`` equal those of the first
release run for revision A and ECO 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
     - Revision B
   * - Setup slack, func, SS / TT / FF
     - +31.3 / +224.2 / +283.5 ps
     - +29.0 / +223.0 / +284.4 ps
     - +29.7 / +224.4 / +284.3 ps
   * - Hold slack, func, SS / TT / FF
     - +29.0 / +17.3 / +8.4 ps
     - +28.8 / +17.3 / +8.3 ps
     - +28.4 / +17.2 / +8.1 ps
   * - Shift setup, SS
     - +4.74 ns
     - +4.74 ns
     - +4.74 ns
   * - Power in the workload window, TT
     - 69.8 mW
     - 69.8 mW
     - 69.8 mW
   * - Static IR drop, worst rail
     - 0.62% (4.36 mV)
     - 0.62% (4.36 mV)
     - 0.62% (4.36 mV)
   * - Coverage, lines / branches
     - passes
     - 99.47% / 99.02%
     - 99.48% / 99.04%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - ECO instances (added + moved)
     -
     - 267
     - 211 (ECO 2 alone)
   * - Idle power (own check)
     - 17.16%, missed
     - 17.15%, missed
     - 17.17%, missed
   * - Clock balance, axi_clk less clk, SS / FF (own check)
     - -7.6 / +4.7 ps
     - -7.7 / +4.7 ps
     - -7.9 / +4.6 ps
   * - Four-state reset on RTL, synthesis and layout; scan shift (own checks)
     - pass
     - pass
     - pass
   * - Equivalence to the patched RTL (own check)
     -
     - EQUIVALENT
     - no answer (exit 2) in 900 s
   * - New registers on leaf gates and chains (own check)
     -
     -
     - pass, 6 registers
   * - Admission reserve (own check)
     - 91.9 ps (60 ps wanted)
     -
     -

Every own check's failure case failed as it must: the four-state reset with
a lost reset, scan shift against a wrong chain table, idle power on activity
of another design, clock balance without ``axi_clk``, ECO 1's netlist against
revision A's RTL, and ECO 2's register check on ECO 1's layout. ECO 2's
equivalence case shows nothing, since the check gives no answer on the good
netlist either. ``make signoff`` itself ended with exit 2, because the idle
power check failed on each revision, ECO 2's equivalence gave no answer, and
revision B's first run was stopped.

The mutants that survived on revision A are the six of the first release
run: ``cqm_gate.sv`` 774 and 370 and ``cqm_txsel.sv`` 590 over all modules,
and ``cqm_txsel.sv`` 590 and 547 (twice) in control logic. Revision B's run
found the same six in its patched sources, whose line numbers are shifted by
the patches.

CI (``bash .ci/run`` with an empty ``HOME``) passed on fresh clones of
commit 8845504 (14 minutes) and of commit 3b81c65 (13 minutes).

The tag ``v1.0`` first named commit a759ac8, which recorded the first release
run with revision A's and B's runs not ended. It now names the commit that
records this run, whose README gives its figures.
