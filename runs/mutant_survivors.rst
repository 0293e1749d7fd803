Mutant survivors of the fourth release run
==========================================

The fourth release run's mutation check (``signoff_release4.rst``) caught 27
of 30 mutants over all modules and 17 of 20 in control logic on revision A.
Each of the six survivors was rebuilt into the check's own mutant bench
(``+signoff_mutant=N``), read against the RTL and run against new stimulus.
One now has a test that catches it. For the other five no stimulus that the
specification allows changes an output, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 2
     - ``cqm_gate.sv`` 791: the realignment's ``resync_ahead`` taken as set
       after an entry check (the draw puts it on port 2)
     - caught by the new ``realign_edge`` step, 9 mismatches
   * - 23
     - ``cqm_gate.sv`` 372: ``adv_direct`` stuck at 0 in ``timer_lead``
     - not caught; the term is redundant
   * - 21
     - ``cqm_txsel.sv`` 590: ``fetch_resume`` stuck at 0 in ``np_ren``
     - not caught; only extra next-pointer reads
   * - 93
     - ``cqm_txsel.sv`` 590: ``np_ren[0]`` stuck at 1
     - not caught; extra reads, and the selector's clock stays open
   * - 96, 97
     - ``cqm_txsel.sv`` 547: one bit of ``res_issue`` lost (port 15 on bank
       1, port 10 on bank 3)
     - not caught; only the timing of a resume's fetch changes

Realignment at the edge of a lap
--------------------------------

Mutant 2 changes a realignment only where the timer's slot is one slot after
the time of day's slot, modulo 128. The correct design then moves the timer
127 slots back and releases every word that it passes, and the mutant puts
the timer one slot ahead of the time of day, so the passed words are not
released. The backward and forward steps of ``review_behind`` run on port 9
and never meet that case.

The ``refusals`` run now goes on with ``test_realign_edge`` (commit
caff4ef). It moves every port but port 2 to S 24, so that none of them
realigns, waits until port 2 is clear of an event, and steps the time of day
forward to slot N + 2^20 + 128, with frames in slots N+1 to N+6 and N+62.
The model and the step's own checks judge the outcome. ``+test=realign_edge``
runs the step alone. On the mutant bench ``refusals`` fails with 9
mismatches, among them the frames of slots N+2 to N+6 and of slot N+62 not
being sent once the port is on schedule. The run grows from 9,089 to 11,615
cycles. ECO 1's and ECO 2's bench patches carry the step (commit 5e5c6ba),
where it follows ECO 1's minimum in the same run.

Why the other five stay
-----------------------

Mutant 23 changes ``timer_lead`` only in the cycle after a direct release of
the same port, and ``timer_lead`` is read only when an entry is captured. A
direct release needs a due event and no owed slot, so the port is armed in
the two cycles before the release reaches the advance step. A capture in
that cycle needs a read issued three cycles earlier, and a port stays in the
fetch state from its read request until the capture, which is the only way
out of that state. An armed port therefore never has a read in flight, and
the term ``!adv_direct`` never decides anything. The check's proof timed
out, since it needs that invariant. A probe in a scratch copy of the RTL
never fired over the twelve runs and four further directed runs, while
owed releases met a capture 1 to 101 times a run.

Mutants 21 and 93 add reads of the next-pointer register file. Its wrapper
holds the read data, but the data is used only when a fetch of a list (not a
resume) returns, and that fetch issued its own read three cycles earlier,
which always overwrites the held word first. Mutant 93 also holds the read's
busy flag, so the selector's unit clock is never gated. Every register on
that clock holds its value while the wake conditions are low, so only idle
power changes, which the bench does not measure.

Mutants 96 and 97 drop the mark that a resume of port 15 on bank 1 (or of
port 10 on bank 3) was issued. The resume is then requested again until the
first read returns, which adds up to two reads of the same descriptor. Only
one candidate of a list is outstanding at a time, so the returns stay in
order and the resumed descriptor, index and bytes come out right. With a
completion delay of one cycle, mutant 97 moved two grants by one or two
cycles, and every bound of the interface description (release within 8
cycles, at most 4 cycles for each list waiting on a bank, hold and credits)
still held. A test could catch them only if the specification stated what a
resume costs in reads or when the next descriptor follows a resumed grant.

A step that preempts and resumes frames on every port until each port has
resumed a descriptor from each of the four banks was also written and run.
The existing runs resume only 46 of the 64 port and bank pairs (port 15 on
bank 0 and port 10 on bank 0 among those missed), and the step reached all
64 in three rounds and 100 resumes, but it caught none of the four selector
mutants and took the ``same_list`` run from 12,965 to 31,443 cycles, so it
was not kept.

Runs
----

The sign-off command's function checks ran on commit 5e5c6ba, on each
configuration in a folder of its own, side by side (``signoff run CONFIG
--only lock,design,bench,coverage,mutants -j 4 --out DIR``), with ECO 1's
and ECO 2's bench built from the patches of that commit. The layouts were
not touched, so the fourth release run's other checks stand.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants, all modules
     - Mutants, control
   * - Revision A
     - 16 of 16 items, 5.3 s of simulation
     - 99.47%, 99.03%
     - 28 of 30 (27 before)
     - 17 of 20
   * - ECO 1
     - 16 of 16 items, 5.8 s
     - 99.47%, 99.03%
     - 28 of 30 (27 before)
     - 17 of 20
   * - Revision B
     - 16 of 16 items, 6.4 s
     - 99.48%, 99.05%
     - 28 of 30 (27 before)
     - 17 of 20

All three runs ended ``SIGNOFF PARTIAL`` with 5 passed, as a run of these
checks alone does. The survivors are now mutants 21, 23, 93, 96 and 97 in
each configuration, at revision B's line numbers 593, 376, 593 and 550.

Not checked
-----------

The new step covers the edge of a lap on port 2, where the check's draw puts
the mutant, and not on every port. Under random initial register values
(``+verilator+rand+reset+1``) every run of the RTL bench stops at its first
clock edge on the assertion ``a_take_armed`` in ``cqm_gate.sv``, because the
units' resets come from the reset pipeline, which then starts at a random
value. The sign-off's bench runs without that option, and its mutant bench
has no assertions, so neither is affected.
