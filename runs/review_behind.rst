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
* A forward step of 100 slots, which must not realign.
* A forward step of 2^20 + 300 slots.
* A backward step of 1000 slots.

The sign-off takes twelve runs at most, so the ``axi_gcl`` run now performs
the AXI4-Lite reset cases after its own and ``review_behind`` takes the place
of ``reset_axi`` in the list. The owed backlog of ``review_hold`` checked a
timer that stops at 127 owed slots. It now steps 100 slots, which leaves about
105 owed, and checks that the gates follow the latest event.

Results
-------

On the RTL of main (bench of commit b8d97bb, ``signoff run --only
design,bench``) the bench check failed on this run alone, with 17
mismatches, and it stayed in ``signoff/pending`` until the fix::

  fail run/test=review_behind: BENCH FAIL, after: MISMATCH cycle 7242:
  register 0x0194 PORT_STATUS(9) gates at the event of slot 4886782362,
  130 slots past the oldest owed slot 4886782232 reads 0x0218003e,
  expected 0x03000000 under mask 0x07000000

After the hold, the gates still showed the entry where the timer had
stopped. After the step of 2^20 + 300 slots the port was still catching up
one event at a time, so N and the gates did not hold from one event to the
next. The frames offered for the backward step were refused beyond the
horizon. The final bench of commit c1641c4 on the same RTL failed in the same
places.

With the realignment of commit cdcb789 merged (commit e0fe031, ``signoff run
--only design,bench,coverage``) every run passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of main
     - Realigning RTL
   * - ``review_behind``
     - BENCH FAIL, 17 mismatches
     - BENCH PASS
   * - ``review_behind`` cycles
     - 12,483
     - 10,323
   * - Catch-up after 100, 2^20 + 300 and -1000 slots (cycles to the first
       matching poll)
     - not reached
     - 939, 807 and 279

On commit e0fe031 the runs covered 99.45% of lines and 99.02% of branches
(99.44% and 98.99% on commit bacd9fa), and ``rtl_simulation_s`` was 7.1 s.

Not checked
-----------

The run does not offer frames while a realignment is under way, so it does not
check which B a decision in the 64 cycles after the cause uses, nor the
refusals beyond the horizon of frames that launch 64 slots or more after the
old B. The mutation check and the gate-level simulation were not run on
commit e0fe031.
