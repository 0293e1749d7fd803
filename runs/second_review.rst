Cases of the second reading of the plan
=======================================

A second reading of the plan raised six cases (C1 to C6 in the review table)
without running anything. Each was written as a directed test
(``review_mac``) and run first on the design as it stood, commit 5dca32e,
whose bench MAC had been made to keep the duties that the interface now
states. The bench and model changes are commits 7a4968d to 5dc8f71.

The third whole sign-off run, started on commit da23400, failed the design
check in its first minutes:

::

   fail bench/runs: 13 runs (at most 12)

It was stopped after 50 minutes, by which time placement, size, structure,
grid, LVS, crossings, bench, parasitics, electrical, slack, corners and
equivalence had passed. Since commit 79bcbaf the ``review_hold`` run performs
the MAC cases after its own, which keeps twelve runs; ``review_hold``,
``review_mac`` and ``workload`` passed on that commit before the next run.
The fourth whole run, on commit 79bcbaf and the layout of the RTL of
1f4b96a, ended SIGNOFF PASS (``signoff_full4.rst``).

.. list-table:: ``review_mac`` before and after the fixes
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - RTL of 5dca32e
     - RTL of 1f4b96a
   * - C1
     - An idle port's first descriptor of slot 6 came 9 cycles after its
       event, 6 ns after slot 5's (10 at another phase). Bound 8.
     - 6 cycles. Offsets above 2^S - 64 take effect as 2^S - 64 at S = 8
       and S = 24 (7 and 6 cycles).
   * - C2
     - The resume of P1 was never granted: all four credits were held by
       P1 and the preemptable frames that the MAC keeps behind it.
     - Resume granted with 4 of 4 credits out. Three grants crossed the
       preempted completion and waited in the MAC.
   * - C3
     - P2 granted with one credit left, so the express frame of the next
       event had none.
     - Express granted 6 cycles after its event. A limit of 1 passes only
       express frames and resumes.
   * - C4
     - Passed. A grant showed in cycle r+2 and the count after the reset
       equalled what the MAC held.
     - Passed.
   * - C6
     - The resumed grant carried launch time bits.
     - Bytes sent 600, then 1,100, in bits 13:0, length 1,500.

C5 concerns the launch-miss flag of revision B, which is not built. Its rule
and planned tests are in the specification.

Two RTL changes followed. Commit e3211b0 keeps the last credit for express,
lets a resumed grant go without a credit and puts the stored bytes sent into
its low launch time bits. Commit 1f4b96a limits the offset of each gate event
to 2^S - 64 as the entry is captured. The limit removes a use that the bench
had made of later offsets: the workload's port 15 ran 300 ns behind its
slots at S = 8, so that one event fell across the 2^38 ns wrap of the launch
time. An event inside its slot can no longer cross the wrap, because every
slot start is a multiple of 2^S, and that purpose is gone. The R4 run in
``review_append`` had put two releases 1 to 12 ns apart. It now meets the
tail of the first list with a longer list at a credit limit of 1, which
covers the prefetch stages more loosely.

Layout. The routed layout of e3211b0 passed slack (setup +40.2 ps at SS,
hold +5.1 ps at FF) but failed the electrical check:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: enq_valid

The placer's port buffering leaves out a port whose load lies near it, and
``enq_valid`` met the AND gate of the admit push. Commit ec400f4 buffers after
global placement every input port whose load is neither a buffer, an
inverter nor a register. It found ``enq_valid`` on that layout and no port on
the layout of 1f4b96a, where the placer had buffered it.

.. list-table:: Slack and electrical checks (``signoff run --only slack,electrical``)
   :header-rows: 1

   * - Layout
     - Cells (synthesis)
     - Flops
     - Setup, SS
     - Hold, FF
     - Electrical
   * - 5095eca (second whole run)
     - 75,261
     - 17,064
     - +31.0 ps
     - +6.3 ps
     - pass
   * - e3211b0
     - 75,850
     - 16,792
     - +40.2 ps
     - +5.1 ps
     - fail, ``enq_valid``
   * - 1f4b96a
     - 75,686
     - 16,792
     - +30.7 ps
     - +3.2 ps
     - pass

The admission reserve of review finding R9 fell from 47.7 ps to 35.4 ps on
the layout of 1f4b96a (``scripts/admit_slack.tcl``), with no change to the
admission logic, so the figure moves with placement. Its worst path runs from
admission's one-hot port stage through the occupancy adder, and its launch
register is clocked 55 ps later than its capture register. Commit 439d7eb
makes the routed timing ECO time the paths into the decision's registers
against the period less 66 ps and repair them. It resized 54 cells, 49 of
them to a faster threshold voltage, and the reserve rose to 93.5 ps. The
fifth whole run on that layout passed (``signoff_full5.rst``).
