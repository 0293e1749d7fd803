Review finding R13 in the bench
===============================

Review finding R13 is a port whose releases fall more than 127 slots behind
its events. On the RTL of main the timer stopped at its due entry, and a large
step of the time of day was recovered at one event per slot passed. The
specification of commit 57834d1 replaces this with a realignment that moves B
by whole multiples of 128 slots. The run ``+test=review_behind`` was written
from that text and tests it on port 9 at S = 8, with the other ports at
S = 24 so that none of them catches up at the same time.

The run has four cases, and after each one the port must be on schedule
(N and the gates of PORT_STATUS as the model gives them, at two events in a
row) and every frame must be sent once, in list order within its class:

* ``hold_req`` high with a preemptable frame in every slot of the horizon,
  until two events past the 128th owed slot. A step of 96 slots and a time of
  day that advances 2 ns a cycle keep this short. The gates must follow each
  event and N must stay on the oldest slot not released.
* A forward step to slot N + 100, which must not realign.
* A forward step to slot N + 2^20 + x, where x from 8 to 57 sets bit 6 of
  the slot number. The port takes x - 1 events, and a frame in slot N + x + 6
  must still wait for its word once the port is on schedule.
* A forward step to slot N + 2^20 + 128. The port takes 127 events, and a
  frame in slot N + 62 must be out once the port is on schedule.
* A backward step to slot N - 1000.

In every step the frames of the passed words must be out once the port is on
schedule.

The sign-off takes twelve runs at most, so the ``axi_gcl`` run now performs
the AXI4-Lite reset cases after its own and ``review_behind`` takes the place
of ``reset_axi`` in the list. The owed backlog of ``review_hold`` checked a
timer that stops at 127 owed slots. It now steps 100 slots, which leaves about
105 owed, and checks that the gates follow the latest event.

Results
-------

On the RTL of main (bench of commit b8d97bb, ``signoff run --only
design,bench``) the bench check failed on this run alone, and the run stayed
in ``signoff/pending`` until the fix::

  fail run/test=review_behind: BENCH FAIL, after: MISMATCH cycle 7242:
  register 0x0194 PORT_STATUS(9) gates at the event of slot 4886782362,
  130 slots past the oldest owed slot 4886782232 reads 0x0218003e,
  expected 0x03000000 under mask 0x07000000

After the hold, the gates still showed the entry where the timer had
stopped. After the step of 2^20 slots and more the port was still catching up
one event at a time, so N and the gates did not hold from one event to the
next, and the frames offered for the later steps were refused beyond the
horizon. The final bench of commit 4d475e3, built with the same simulator
command against the RTL and model of main, failed the same way with 34
mismatches and ran into its watchdog at 17,000 cycles.

With the realignment of commit cdcb789 merged (commit e0fe031, ``signoff run
--only design,bench,coverage``) every run passed, and so did the final run of
commit 4d475e3:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles from the step to the first poll that finds N on schedule
     - Bound (48 cycles a slot, at most 128 slots, plus 64)
   * - N + 100
     - 983
     - 4,864
   * - N + 2^20 + 57
     - 940
     - 6,208
   * - N + 2^20 + 128
     - 1,600
     - 6,208
   * - N - 1000
     - 279
     - 6,272

On commit e0fe031 the runs covered 99.45% of lines and 99.02% of branches
(99.44% and 98.99% on commit bacd9fa), and ``rtl_simulation_s`` was 7.1 s.
The mutation check on commit d0ed2b8, which has the same RTL (``--only
mutants -j 3``), failed with 25 of 30 caught, below the bar of 26, and 17 of
20 in control. Two of the survivors
were in the new realignment logic of ``cqm_gate.sv``: line 765, an
entry-check realignment taken as one after 127 owed events, and line 247,
bit 6 of the time of day's slot lost from the move. Commit 4d475e3 added the
last two steps above for them. Copies of the RTL with each fault fail the
run, and the run of the unchanged RTL takes 12,581 cycles.

Not checked
-----------

The run does not offer frames while a realignment is under way, so it does not
check which B a decision in the 64 cycles after the cause uses, nor the
refusals beyond the horizon of frames that launch 64 slots or more after the
old B. The mutation check and the gate-level simulation were not run on
commit e0fe031.
