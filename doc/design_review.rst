=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. The table keeps each fault that was shown
with its failing case, the fix that the plan and the specification now carry,
and the testbench run (``+test=NAME``) or flow run that covers it. A finding
stays open until its run has passed. "The first whole run" is the sign-off
run recorded in the run records (``runs/signoff_full1.rst``).

Rows C1 to C6 come from a second reading of the plan, made without running
anything. Each case was then written as a directed test (``review_mac``) and
run on the design as it stood (commit 5dca32e) before any fix. The sign-off
takes at most 12 bench runs, so the ``review_hold`` run performs these cases
after its own, and ``+test=review_mac`` runs them alone. For the same reason
the ``axi_gcl`` run performs the AXI4-Lite reset cases after its own, and
``+test=reset_axi`` runs them alone.

Rows G1 to G5 come from a review of the clock gating plan (commit d4392de),
made against the requirements and the plan's Clocking section alone, without
running anything. The RTL of commits b0ee2ea and 8ce5f17 was written at the
same time, so the table says for each row what the built design does and
which run shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Port 3, slot 7 holds A, B and C in epoch 0. The event releases them
       without touching the word, and two calendar cycles later the epoch
       matches again, so the freed and reused descriptors go out a second
       time.
     - high
     - Every release leaves its word empty. Staging clears the word's live
       bit, and the release takes the staged copy.
     - ``+test=review_release``
     - closed, passed in the first whole run
   * - R2
     - Frame F passes the lateness check in the cycle its slot's event fires.
       The release reads the word before F's write-back, and F is linked
       behind a list already handed over, so it is never sent, refused or
       completed.
     - high
     - One point of decision per port. Slot N is staged ahead of its event,
       enqueues for it merge into the staging register, the slot closes in
       the cycle the event is found due, and the release waits until every
       frame admitted for the slot has merged.
     - ``+test=review_release``
     - closed, passed in the first whole run
   * - R3
     - Two ``tod_ns`` register stages, a calendar read, a descriptor read, a
       prefetch write and a grant register put ``tx_valid`` 10 cycles after
       the event, against a bound of 8.
     - high
     - The staged word takes the calendar read out of the series, the timers
       compare early by the depth of the ``tod_ns`` pipeline, and the first
       descriptor is granted from the channel's output register.
     - ``+test=release_latency``, FIGURE ``release_latency_cycles`` at most 8
     - closed, 7 cycles in the first whole run
   * - R4
     - A release writes next[T] = H onto a transmit list whose tail T is
       being read, so the read returns the old pointer and H's frames are
       lost. The writes also take link write cycles from enqueue.
     - high
     - Transmit lists are queues of released segments, so a release makes no
       next-pointer write and the race cannot occur.
     - ``+test=review_append``, and ``+test=workload`` with S = 8 on every
       port
     - closed, passed in the first whole run
   * - R5
     - With the map slot[1:0] ^ port[1:0], a stagger in which port p opens
       only slots with slot mod 4 = p mod 4 puts every list in bank 0, and
       enqueue runs at one per two cycles against 595 M/s offered.
     - high
     - None for every schedule, because each new list costs its single-port
       bank a read and a write, and any fixed map onto four banks has a legal
       schedule that loads one bank. The staged slot takes the common case off
       the banks, the map slot[1:0] ^ port[1:0] ^ port[3:2] ^ slot[3:2]
       spreads aligned and staggered schedules, and the bound is stated as a
       limit of the design.
     - ``+test=review_schedules`` with aligned, staggered and worst-case
       schedules, and the rate of ``+test=workload``
     - closed as a stated limit, worst case 0.51 per cycle
   * - R6
     - Index 37 is at the MAC for port 5 when ``rst_n`` pulses. Port 2 takes
       index 37 after the reset, and the late done completion frees it under
       port 2 and drives port 5's occupancy below zero. Credits reset to any
       value are wrong for the MAC's queue.
     - high
     - A generation bit in ``tx_desc``, echoed in ``cpl_data``. Completions of
       the old generation or for an index not in flight are dropped and
       counted. Credit counts are kept across a core reset alone and count
       returns during it.
     - ``+test=reset_core``
     - closed, passed in the first whole run
   * - R7
     - Port 6 has preemptable P1 and P2 prefetched at depth 2 when
       ``hold_req[6]`` rises, and express E1 finds no free entry until the
       hold ends.
     - high
     - Separate prefetch entries per class. ``PREFETCH_DEPTH`` counts entries
       per port and class.
     - ``+test=review_hold``
     - reopened by R11, closed again with R11's fix
   * - R8
     - Word {2, 7} holds a live list when ``rst_n`` pulses. The SRAM is not
       cleared, so a frame enqueued after the reset is linked behind freed
       descriptors.
     - medium
     - A live bitmap in flops marks every calendar word, and a core reset
       clears it in one cycle.
     - ``+test=reset_core``
     - closed, passed in the first whole run
   * - R9
     - With the 16 compares precomputed, the guaranteed-minimum change must
       add a compare, an AND and an OR after the selected count, about 150 ps
       at the slow corner.
     - medium
     - The loop selects the count and then compares it with the shifted free
       count, so the change adds one OR. Revision A keeps at least 60 ps at
       the admit decision.
     - Slack at every load of the admit decision in the placed and routed
       run records (``scripts/admit_slack.tcl``)
     - closed: 90.4 ps over the 1,678 register inputs and clock gate
       enables that the decision loads, read with extracted parasitics on
       the routed layout of commit bdb7733 in the sixth release run
       (``runs/signoff_release6.rst``), of which ECO 1 uses 53.9 ps. Synthesis folds the occupancy select behind the decision into
       an 11-bit adder, which left 47.7 ps on the layout of 5095eca and
       35.4 ps on that of 1f4b96a. The routed timing ECO repairs every path
       into these loads until the reserve is kept.
   * - R10
     - The macros' pins give 1,796 wrapper flops, not 800, which moves
       utilization to 47% on the first outline.
     - medium
     - Wrapper flops are counted from the pins, and the core is sized from
       the first synthesis's area at 46%.
     - Counts by unit from the first synthesis, in runs/
     - closed, counts in the run records
   * - R11
     - Found by the bench after the first whole run. Port 10's preemptable
       gate is closed while a preemptable segment is unfinished and a second
       one waits in the selector's one-entry segment queue. The gate engine
       releases a port only with both its class queues empty, and the entry
       that reopens the gate was applied only by a release, so the port
       stopped for good (cycle 10518 of ``+test=review_hold``). A closed
       express gate, or ``hold_req`` held high, stopped a port the same way.
     - high
     - The gate engine keeps a timer apart from its release pointer. A due
       event whose slot cannot be released at once is taken by the timer:
       its gates take effect, the slot is counted as owed and the next entry
       is read. Owed slots are released in order as the selector makes room,
       so a closed gate reopens at its event (R13 covers releases that fall
       128 slots behind). A change of S waits for an event released with no
       owed slot, so the old schedule runs on meanwhile; the first version
       stopped the timer after a change of S, which the bench showed could
       stop a port whose last entry closed both gates.
     - ``+test=review_hold``, with releases about 105 slots behind the
       events, and the change of S with owed slots in
       ``+test=review_schedules``
     - fixed in the RTL
   * - R12
     - Found by the bench after the first whole run. Refused frames follow
       one another through E1 while the free index stays the same, and the
       descriptor store bank of that index was kept from the fetch engine
       for every frame in E1, refused or not. Port 2's first express
       descriptor waited 560 cycles (cycle 21472 of ``+test=refusals``).
     - high
     - Only an admitted frame reserves its descriptor store bank. The admit
       decision now reaches the fetch engine's bank choice, and through it
       the transmit selector's candidate, list and fetch registers and the
       descriptor store and next-pointer requests. R9's figure and the routed
       timing ECO cover these loads.
     - ``+test=refusals``
     - fixed in the RTL
   * - R13
     - Found by the bench while testing R11's fix. A port's releases fall
       127 slots behind its events, for example with ``hold_req`` high and a
       preemptable frame in every slot, or after a forward step of the time
       of day. The timer then stops at its due entry. If that entry closes
       the gate that holds the selector's queue, nothing drains and the port
       stops until a core reset.
     - medium
     - The port realigns and its timer never stops. The event taken at 127
       owed slots wraps the count, and an entry whose slot starts 128 slots
       or more from the time of day is not armed. Both move B by a multiple
       of 128 slots on the initialization path, keeping N, the epoch, the
       owed count and every list in its word, so each list goes out at its
       word's next release. A backward step makes every armed port read its
       entry again. Synthesis of the gate engine grows from 16,617 to 18,935
       cells (``make synth`` on commits 57834d1 and cdcb789).
     - ``+test=review_behind``: ``hold_req`` high with a preemptable frame
       in every slot until two events past the 128th owed slot, then steps
       of the time of day to slots N + 100, N + 2^20 + x (x from 8 to 57),
       N + 2^20 + 128 and N - 1004. It fails on the RTL before commit
       cdcb789 and passes with it (``runs/review_behind.rst``).
     - fixed in the RTL at commit cdcb789, passed in the seventh whole run
   * - R14
     - Found by the bench (workload with other seeds). E1 read the
       calendar word of a frame even when the word's live bit was clear,
       and a stage read that took the bank then stalled E1 for one cycle,
       so ``enq_ready`` fell once in a window that the specification keeps
       at one enqueue per cycle.
     - medium
     - The live bit of the next E1 word is looked up a cycle ahead, with
       that cycle's merge and stage load applied; an empty word is not
       read.
     - ``+test=workload``; its other seeds are not in the committed bench
     - fixed in the RTL
   * - C1
     - S = 8 with slot 5 at offset 250 and slot 6 at offset 0 puts two events
       of one port 6 ns apart. The entry of slot 6 is read only after slot
       5's event and its word staged only after the release, so an idle
       port's first descriptor of slot 6 came 9 to 10 cycles after its event
       (``review_mac``, case a). No list was lost or reordered, and a frame
       for slot 69 offered 270 ns into a slot 5 with offset 300 was refused
       beyond the horizon, because D counts from the unreleased slot's start.
     - high
     - The event uses at most 2^S - 64 ns of offset, so every event lies in
       its slot and the next event of a port is at least 64 ns later. The
       offset reads back as written.
     - ``+test=review_hold``, C1 cases a to e
     - fixed in the RTL
   * - C2
     - Preemptable P1 and P2 are granted, the MAC preempts P1 and P2 waits
       in its queue. One resume state per port and a resume that needed a
       credit could deadlock: the MAC may not start P2 before P1 is
       finished, and every credit was held by frames that it kept. The
       resume of P1 never came (``review_mac`` on commit 5dca32e).
     - high
     - The interface states what the MAC must do: a preempted frame keeps
       its credit, no other preemptable frame of the port starts before it
       is finished, and grants that cross the preempted completion wait in
       the MAC. A resume needs no credit and takes none.
     - ``+test=review_hold``, case C2, and the MAC of every bench run
     - fixed in the RTL and the interface
   * - C3
     - Credit limit 2, preemptable P1 and P2 granted just before
       ``hold_req`` rises. Both credits stay in the MAC, so an express frame
       released by the next event cannot be granted and cannot preempt them.
       P2 was granted with one credit left (``review_mac`` on commit
       5dca32e).
     - high
     - The last credit of a port is kept for express: a new preemptable
       descriptor is granted only while two credits are free. A limit of 1
       passes express frames and resumes only.
     - ``+test=review_hold``, case C3
     - fixed in the RTL
   * - C4
     - Four credits out when ``rst_n`` alone pulses, and the MAC returns
       three during the reset. Returns that were ignored would leave the
       count wrong whatever value it restarts from.
     - high
     - Already handled. The counts are loaded only while both resets are
       low, returns are counted through a core reset, and every counted
       grant shows on ``tx_valid``. The run found a grant shown in cycle
       r+2 and the count equal to what the MAC held.
     - ``+test=review_hold``, case C4
     - passed on commit 5dca32e
   * - C5
     - The planned launch-miss compare uses launch time bits that the
       transmit descriptor carries (18, or 262 us), while a slot lasts up to
       16.8 ms, so early frames read as late for S above 17. Restoring the
       stored bits 26:18 in the prefetch entries takes 288 flops.
     - medium
     - Not built yet. The specification now defines a miss as an event of
       a port taken while a frame released by an earlier event is still not
       granted, which needs no launch time, and lists the tests for
       revision B.
     - Tests planned for revision B in the specification
     - not built yet
   * - C6
     - A frame of 1,500 bytes is preempted after 600. The resumed grant
       carried the handle, the length and the launch time, so the MAC was
       not told where to restart (``review_mac`` on commit 5dca32e).
     - medium
     - A resumed grant carries the stored bytes sent in ``tx_desc`` bits
       13:0, with bits 17:14 at 0 and the whole length.
     - ``+test=review_hold``, case C6
     - fixed in the RTL
   * - G1
     - The selector's gate has been closed since cycle 1,002 when port 4's
       completion arrives at cycle 1,462. A completion held for one cycle by
       the free-running capture, and a second credit return in the cycle
       after a first, would be lost if only a change of the credit inputs
       woke the selector.
     - high
     - The selector's enable takes the completion capture's valid
       (``in_valid``) and every captured credit return (``crd_q``) directly,
       so the gate is open in the cycle that each is applied. Only
       ``hold_req`` is compared with its last value.
     - ``+test=reset_core`` (completions 40 to 120 cycles and credits 30 to
       90 cycles after their grant) and ``+test=review_schedules`` (credits
       40 to 60 cycles after), on the gated RTL
     - fixed in the RTL (b0ee2ea), passed in the seventh whole run
   * - G2
     - The reset copy beside a gate is a flop that is high through the last
       reset cycle R, so the edge at the end of R + 1 passes only if a wake
       flop is set, and work that starts right after reset (free list refill,
       port initialization) could wait at a closed gate.
     - high
     - Each unit copies the reset beside its gate from the reset pipe's
       input, so the copy is high in exactly the reset cycles, and a second
       flop holds the gate open for the cycle after them. The AXI4-Lite
       handshake across a reset of one domain alone was already specified
       in the interface.
     - ``+test=reset_core``, ``+test=axi_gcl`` (AXI4-Lite reset alone), and
       the four-state reset check on the RTL and the layout
     - fixed in the RTL (8ce5f17), passed in the seventh whole run
   * - G3
     - Paths from free-running registers to gated ones (skid to E1, MAC
       captures to the selector, time of day to the timers) split at the
       root, and OCV on about 150 ps of separate clock path at FF is about
       15 ps that path pessimism removal cannot cancel, against the routed
       hold of +3.2 ps.
     - high
     - The flow's hold repair covers these crossings at both corners, and
       the unit trees are padded to one mean with the free branch and
       ``axi_clk``. The routed layout of the gated RTL is timed at FF with
       its OCV.
     - Routed hold at FF in the seventh whole run, +8.4 ps (layout of
       commit acf0df0, ``runs/signoff_full6.rst``)
     - closed, passed in the seventh whole run
   * - G4
     - With inferred gates, per-port occupancy and the free count would load
       under a gate whose enable comes from the admit decision, which needs
       about 60 ps of setup plus a leaf level, more than the 60 ps that the
       decision keeps for the late change.
     - high
     - The occupancy and free count registers carry no enable of their own,
       so synthesis gives them no inferred gate. They sit only behind their
       unit gates, whose enables come from flops. In the synthesized netlist
       of commit 8ce5f17 the 187 occupancy and 11 free count registers are
       clocked by ``u_admit.u_unit_gate`` and ``u_alloc.u_unit_gate`` alone.
     - ``scripts/admit_slack.tcl`` on the routed layout (96.0 ps on the
       layout of 9a5b267)
     - closed by reading the netlist and the admit slack run
   * - G5
     - A launch-miss flag set by hardware behind the register file's gate
       would not load while AXI4-Lite is idle, and a later read would return
       0.
     - medium
     - The flag of revision B lives in a unit whose gate is open in the
       cycle of the miss, or its event flop is in the register file's wake
       terms. A write of one to clear in the same cycle as a new miss leaves
       the flag set. Built: the flag and port registers sit in the gate
       engine, whose gate is open whenever an event is taken, and the clear
       is registered in the register file and applied in the next cycle,
       which ``cfg_changed`` opens in the gate engine too.
     - Revision B's ``axi_gcl`` run: port 9 misses while AXI4-Lite has been
       idle for some 200 cycles and the flag reads port 9 after it; a clear
       applied in the cycle of port 12's miss leaves port 12 recorded
     - closed in revision B by its bench run
