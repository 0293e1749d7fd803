==========================================
Calendar queue manager interface
==========================================

``cqm`` takes frame descriptors from the forwarding pipeline and completions
from the MACs on its west edge, gives transmit descriptors to the MACs and
takes their credits and preemption holds on its east edge, and takes the time
of day, gives back refused buffers and serves the host's AXI4-Lite registers on
its north edge. Every port except the AXI4-Lite ports and ``axi_rst_n`` is on
``clk``. This document gives what you need to drive the block and to check it
at its ports and registers.

Cycles are counted on ``clk`` unless ``axi_clk`` is named. A transfer "in cycle
t" is one whose valid and ready are both high at the rising edge that ends
cycle t. A level "at the pin in cycle t" is the value sampled at that edge.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Clock
     - Notes
   * - ``clk``
     - 937.5 MHz
     - Core clock, 1066.6 ps
   * - ``axi_clk``
     - 468.75 MHz
     - ``clk`` divided by two outside the block. Its rising edges are aligned
       with every other rising edge of ``clk``.
   * - ``rst_n``
     - ``clk``
     - Core reset, synchronous, active low
   * - ``axi_rst_n``
     - ``axi_clk``
     - AXI4-Lite reset, synchronous, active low

At power-up you hold both resets low together for at least 8 ``clk`` cycles.

Ports
=====

Every input is registered in the first flop past the pin, and every output
except ``scan_out`` is driven straight from a flop. Minimum input delays and
output hold delays are 0 ps. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 8 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Delay
     - Use
   * - ``clk``, ``axi_clk``
     - in
     - 1
     - none
     - south
     - none
     - Clocks
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - 430 ps
     - Core reset
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - south
     - 1070 ps
     - AXI4-Lite reset
   * - ``enq_valid``
     - in
     - 1
     - clk
     - west
     - 430 ps
     - Descriptor offered
   * - ``enq_ready``
     - out
     - 1
     - clk
     - west
     - 530 ps
     - Descriptor taken when both are high
   * - ``enq_desc``
     - in
     - 80
     - clk
     - west
     - 430 ps
     - Enqueue descriptor
   * - ``cpl_valid``
     - in
     - 1
     - clk
     - west
     - 430 ps
     - Completion offered
   * - ``cpl_ready``
     - out
     - 1
     - clk
     - west
     - 530 ps
     - Completion taken when both are high
   * - ``cpl_data``
     - in
     - 32
     - clk
     - west
     - 430 ps
     - Completion
   * - ``tx_valid``
     - out
     - 1
     - clk
     - east
     - 480 ps
     - One transmit descriptor in each cycle it is high, no back-pressure
   * - ``tx_desc``
     - out
     - 72
     - clk
     - east
     - 480 ps
     - Transmit descriptor, valid only while ``tx_valid`` is high
   * - ``crd_return``
     - in
     - 16
     - clk
     - east
     - 430 ps
     - Bit p high for one cycle returns one credit to port p
   * - ``hold_req``
     - in
     - 16
     - clk
     - east
     - 430 ps
     - Level. Bit p high holds the preemptable grants of port p.
   * - ``tod_ns``
     - in
     - 64
     - clk
     - north
     - 590 ps
     - Time of day in ns, advancing by 1 or 2 in every cycle in normal
       operation
   * - ``free_valid``
     - out
     - 1
     - clk
     - north
     - 530 ps
     - One refused buffer in each cycle it is high, no back-pressure
   * - ``free_data``
     - out
     - 32
     - clk
     - north
     - 530 ps
     - Refused buffer, valid only while ``free_valid`` is high
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - axi_clk
     - north
     - 1070 ps
     - Write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - north
     - 1070 ps
     - Write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - north
     - 1070 ps
     - Write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - axi_clk
     - north
     - 1070 ps
     - Read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - north
     - 1070 ps
     - Read data
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - 3 ns in shift
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk
     - south
     - 3 ns in shift
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - south
     - 3 ns in shift
     - Chain outputs, tied to 0 in the RTL and driven by the chains once they
       are stitched

The AXI4-Lite ports have no protection signals. In ``shift`` both clock ports
run at 100 MHz in phase.

Field layouts
=============

Every field is listed from the most significant bit down.

.. list-table:: ``enq_desc[79:0]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 79:76
     - Port
   * - 75
     - Preemptable (0 express, 1 preemptable)
   * - 74:72
     - Traffic class
   * - 71:58
     - Length in bytes
   * - 57:38
     - Buffer handle
   * - 37:0
     - Launch time in ns, the low 38 bits of the time of day

.. list-table:: ``tx_desc[71:0]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 71:68
     - Port
   * - 67
     - Preemptable
   * - 66:64
     - Traffic class
   * - 63:50
     - Length, the frame's whole length also in a resumed grant
   * - 49:30
     - Buffer handle
   * - 29:20
     - Descriptor index, echoed in the completion
   * - 19
     - Resume (1 when the grant resumes a preempted frame)
   * - 18
     - Generation, echoed in the completion
   * - 17:0
     - Launch time bits 17:0. In a resumed grant, bits 13:0 carry the bytes
       sent before the preemption and bits 17:14 are 0.

.. list-table:: ``cpl_data[31:0]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:28
     - Port
   * - 27:26
     - Kind (0 done, 1 preempted, 2 resumed, 3 reserved)
   * - 25:12
     - Bytes sent
   * - 11
     - Generation
   * - 10
     - Reserved
   * - 9:0
     - Descriptor index

.. list-table:: ``free_data[31:0]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:29
     - Reason (0 threshold, 1 late, 2 beyond horizon, 3 port disabled)
   * - 28:25
     - Port
   * - 24:20
     - Reserved, 0
   * - 19:0
     - Buffer handle

.. list-table:: Gate control list entry, 32 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - Express gate open
   * - 30
     - Preemptable gate open
   * - 29
     - Hold (1 holds preemptable grants while the entry is in effect)
   * - 28:24
     - Reserved
   * - 23:0
     - Offset of the gate event from the slot's start, in ns. The event uses
       at most 2^S - 64, and the offset reads back as written.

Admission
=========

Frames are decided one at a time in the order of their transfers. A frame
transferred in cycle t is decided in cycle t+2 if nothing stalls, and a
refusal shows on ``free_valid`` and ``free_data`` in the cycle after its
decision. Refusals come out in decision order. When several reasons apply, the
first of these is given: port disabled, late, beyond horizon, threshold.

A frame of port p is refused as disabled when PORT_CFG(p) bit 0 is 0 in its
decision cycle.

Per port the block holds S, the effective slot shift (8 to 24), and B, the
start time in ns of the next slot to be released, which is slot N. B is a
multiple of 2^S. With L the frame's launch time and
D = (L - B[37:0]) mod 2^38, the frame is

* late when D[37] = 1, or when D < 2^S and slot N is closed in the decision
  cycle,
* otherwise beyond the horizon when D >= 64 * 2^S,
* otherwise linkable, onto the list of its port, its class (the preemptable
  bit) and slot L[S+5:S], with epoch L[S+6].

A linkable frame is admitted when occ[p] < T and refused for the threshold
otherwise. F is the free descriptor count (0 to 1024), occ[p] the number of
descriptors of port p admitted and not yet completed as done, and k the signed
CTRL field. T is F shifted left by k when k >= 0 and F shifted right by -k
(rounding down) when k < 0. With F = 0 every frame is refused. The F and occ
seen by a decision include every earlier decision and every done completion
applied in an earlier cycle.

Revision B adds a guaranteed minimum M[p], PORT_CFG(p) bits 27:24. A linkable
frame that fails the threshold is still admitted when occ[p] < M[p] and
F > 32, so that at least 32 descriptors stay free after it. With M[p] = 0 the
rule is that of revision A. A frame that fails both is refused for the
threshold.

A decision slips while its frame waits for the calendar bank that it needs,
for a free index that F already counts, or for a new S of its port, and the
order of decisions never changes. A frame that is refused waits in the same
way. The calendar bank holds a decision for at most 4 cycles, a free index for
at most 4 and a new S for one, and together they hold it for at most 12
cycles. A frame whose port takes a new S while it waits is decided with the
new S. ``enq_ready`` is low exactly while two frames wait behind the frame
being decided, so it stays high through a slip until both have arrived.
Without stalls the block takes one frame per cycle.

Gate events and release
=======================

Slot i of a port is governed by its gate control list entry i. The event of
slot N falls at E = B + min(offset of entry N, 2^S - 64), in 64 bits, with
the S in effect when the entry is read. Every event therefore lies inside its
slot, and in normal operation two events of a port are at least 64 ns apart.
After a core reset, a restart for a change of S or a forward step of
``tod_ns``, an event can be due at once. Let c be the first cycle
in which ``tod_ns`` at the pin is at least E, and let k be the first cycle in
which the value of ``tod_ns`` at the pin in cycle k-3, plus 3, is at least E.
Because ``tod_ns`` advances by 1 or 2 ns a cycle, k is c, c+1 or c+2, and
never earlier than c. The event is due in cycle k, with the gate control list
entry of slot N read before it. Slot N is closed from cycle k until its
release, so decisions in cycle k-1 or earlier see slot N open and decisions
from cycle k on see it closed.

The entry's gate bits take effect in cycle k+2 on every port whose event is
due in cycle k, whether or not the release waits. A due event stays due
until it is released or counted as owed, even if ``tod_ns`` steps back. At
the release the slot's two lists are appended to the port's transmit lists,
B advances by 2^S and N by one (mod 64). The release waits until every frame
admitted for slot N has been linked, until the slot's word has been staged,
and until the selector has room for the segments. At most one port is
released per cycle, round robin, and events of one port are released in slot
order.

When the release of a due event waits for anything but the releases of other
ports, the event is counted as owed, one port a cycle: the slot stays closed,
and the next entry is read and its event armed. Owed slots are released in
slot order without applying their gate bits again. The gates in effect are
therefore those of the latest event that fell due, which may be later than
the latest slot released. A port takes at most 127 events ahead of its
releases, and the event taken at that count realigns it (see Falling behind
and time steps). A change of S takes effect at the first release of an event
with no owed slot, which may wait for the releases of other ports. Until then
the port follows its list with the old S.

For an idle port, ``tx_valid`` shows the slot's first express descriptor no
later than cycle c+8 when all of these hold: the express gate of entry N is
open, the port has credit, no frame for slot N is in the pipeline, and no
other port or list contends, counting an admitted frame's descriptor write to
the bank of that descriptor.

The gate control list is an SRAM and is not initialized at power-up. You
write all 64 entries of a port before you enable it. Until then its timers run
on whatever the entries hold, and its gates may open with nothing to send.

A port initializes after a core reset, and at the first release after a
change of S that finds no owed slot. Its B becomes the time of day with the low S bits cleared, N
becomes bits [S+5:S] of the time of day, and entry N is read. The time of day
used is one that the pin held in the three cycles before. Until the first
event after a core reset both gates are closed and the hold bit is 0.

Falling behind and time steps
=============================

A port realigns when it takes an event with 127 slots owed, and when the
gate control list entry of its timer's slot is read while that slot starts
2^(S+7) ns (128 slots) or more before the time of day, or more than 2^(S+7) ns
after it. The time of day here is the pin value that the event compare uses
(see Gate events and release). When ``tod_ns`` at the pin is lower than in
the cycle before, every port reads its pending entry again within 64 cycles,
so a backward step is checked too.

To realign, B moves by a multiple of 2^(S+7) ns, and N, S and the owed count
keep their values. After an event taken with 127 owed slots, the timer's next
slot (N again) moves to the latest start not after the start of the slot that
follows the time of day, which is B + 2^(S+7) when the port is on time. After
an entry check it moves to the latest start at or before the time of day.
Every list stays in its word and is released when the new schedule next
reaches that word, ahead of frames admitted for the word later. No admitted
frame is refused or dropped by a realignment, and none is sent twice.

While a port realigns slot N is closed, its releases wait and its gates keep
their state. A decision in that time uses the old B or the new one, and from
64 cycles after the cause it uses the new one. The port then takes the events
from its timer's slot up to the time of day, at most 127, one after another,
and when the selector has room it releases each of their slots within 48
cycles of the one before. The gates of each event take effect as usual.
There is no counter or flag of realignments.

The outcomes below hold for one port with its selector free to drain, unless
stated, and with no other port realigning or catching up at the same time. A
"catch-up bound" is 48 cycles per slot released plus 64 cycles. "On schedule"
means that PORT_STATUS shows N as the slot after the one that holds the time
of day, and the gates of the entry of the slot that holds it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome at the ports and registers
   * - ``hold_req`` high for more than 127 slots, with a preemptable frame
       in every slot (the selector holds one preemptable segment and one
       queued)
     - The gates follow every entry at its event, as for owed slots. No
       preemptable descriptor is granted while ``hold_req`` is high, and no
       slot is released once the selector holds both segments. How many
       slots are released before that is free, and PORT_STATUS shows it by
       keeping N on the oldest slot not released. B moves ahead 2^(S+7) ns
       at every 128th event taken without a release. Frames that
       launch before B are refused as late and frames 64 slots or more after
       B beyond the horizon. After ``hold_req`` falls, every admitted frame
       is shown once on ``tx_desc``, in list order per class, and the lists
       of slots that were passed over go out at the release of their word
       after the latest move of B. None is returned on ``free_*``. The owed
       slots are released as the selector drains, and once all are released
       the port is on schedule.
   * - A forward step of ``tod_ns`` of more than 64 and fewer than 128
       slots
     - No realignment. The passed events are taken in slot order, each
       releasing its slot. Every frame of a passed slot is sent once, after
       its slot's event. Each word is released once per passed slot, so a
       word passed twice is empty at its second release. The port is on
       schedule within the catch-up bound for the slots passed.
   * - A forward step of 128 slots or more, 2^20 slots for example
     - The armed event, if any, is taken, and the next entry read realigns
       the port.
       B and the timer move ahead by a multiple of 2^(S+7) ns, to within
       128 slots of the time of day, and at most 127 events follow. The
       lists linked before the step are released in slot order at the first
       release of their word after the move, and each frame is sent once.
       The port is on schedule within the catch-up bound for 128 slots,
       whatever the size of the step. Frames decided before the move that
       launch 64 slots or more after the old B are refused beyond the
       horizon.
   * - A backward step of ``tod_ns`` that leaves the timer's slot at most
       128 slots after the time of day
     - No realignment. The port waits until ``tod_ns`` reaches E again.
       Gates, N and B stay, no slot is released early, and frames that
       launch before B are refused as late.
   * - A backward step that leaves the timer's slot more than 128 slots
       after the time of day
     - The port realigns within 64 cycles. B and the timer move back by a
       multiple of 2^(S+7) ns to the latest timer slot that starts at or
       before the time of day, and at most 127 events follow at once. The
       lists linked before the step are released in slot order as their
       words are reached, before their launch times, and each frame is sent
       once. The port is on schedule within 64 cycles plus the catch-up
       bound for 128 slots after the step.

Transmit
========

A grant is made for at most one port per cycle and shows as ``tx_valid`` with
``tx_desc``. The port is chosen round robin over the ports that have an
eligible descriptor and credit. Within a port express goes first among the
descriptors that the selector has fetched. The selector holds one fetched
descriptor for each list and fetches the next one after a grant, so a port's
next express descriptor can be granted 5 cycles after the previous express
grant at the earliest. The first express descriptor of a new segment can be
granted 4 cycles after the release reaches the selector. The port's fetched
preemptable descriptors can be granted in between. The lists share one
descriptor read per cycle, and each other list that waits for the same
descriptor bank, or is released into it meanwhile, delays the read by up to 4
cycles. An enqueue whose descriptor is written to that bank delays it by up to
3 more cycles, so while enqueues continue there is no bound on how long the
port's preemptable descriptors can go ahead. An express descriptor is eligible
while the express gate is open. A preemptable descriptor is eligible while the
preemptable gate is open, ``hold_req`` for the port is low and the entry's hold
bit is 0. Within a class descriptors go out in list order, and lists in
release order.

Every grant carries the generation bit. The in-flight bitmap marks the index
from its grant until a done completion for it is applied.

Credits
-------

Each port has a count of outstanding descriptors, from 0 to 15. The last
credit of a port is kept for express frames. An express descriptor may be
granted while the count is below the port's credit limit in PORT_CFG, and a
preemptable descriptor that is not a resume only while the count is at least
two below the limit. Preemptable frames that wait in the MAC, for example
under ``hold_req``, therefore never take the credit that an express frame
needs to reach the MAC and preempt them. With a limit of 1 only express
descriptors are granted. A resumed grant needs no credit and takes none,
because the preempted frame keeps the credit of its first grant.

Let g be 1 when a grant that takes a credit (express, or preemptable and not
a resume) is decided for the port in a cycle, and r be 1 when the port's
``crd_return`` bit was high at the pin in the cycle before. At the end of the
cycle the count becomes count + 1 - r when g is 1, and max(count - r, 0) when
g is 0. A return that finds the count at 0 without a grant is lost.

A grant decided in cycle g shows on ``tx_valid`` in cycle g+1, so the grant
shown in cycle g+1 is already counted by the decision of that cycle. A credit
returned at the pin in cycle t first counts for the grant shown in cycle t+3.

Returns are counted during a core reset too. The count is kept across a reset
of one domain alone and is cleared only while both resets are low.

Hold
----

``hold_req`` is registered at the pin and used by the grant decision of the next
cycle. When bit p is high at the pin in cycle t, no preemptable descriptor of
port p shows on ``tx_valid`` in cycle t+2 or later while the bit stays high. A
preemptable descriptor of port p may still show in cycle t+1. When the bit is
low again at the pin in cycle t, preemptable grants of port p may show from
cycle t+2.

Preemption and resume
---------------------

A preempted completion that passes the check below stores its index and bytes
sent as the port's resume state and sets the port's resume flag. The index
stays in flight. While the flag is set, the port's next preemptable grant sends
that descriptor again with the resume bit 1, ahead of every other preemptable
descriptor of the port, and clears the flag. The resumed grant carries the
stored bytes sent in ``tx_desc`` bits 13:0 and the frame's whole length, so
the MAC restarts the frame at that byte. It takes no credit. A later
preempted completion of the same index sets the state again, and its bytes
sent count from the start of the frame.

A port holds one resume state, which is enough because the MAC keeps the
rules below. A preempted completion of another index while the flag is set
breaks them. The block then stores the newer state, and the frame held
before stays in flight until a core reset.

What the MAC must do
--------------------

The block relies on these rules at the MAC side of each port:

* The MAC queue of a port holds at least as many descriptors as the port's
  credit limit. Preemptable traffic needs a limit of at least 2.
* Every ``tx_valid`` is a grant that the MAC takes, including one shown in the
  first cycles of a core reset (see Resets).
* The MAC returns one credit for each grant that took one, once the frame
  can no longer be preempted: when its transmission has ended as done, or
  earlier for a frame that it will not preempt. A preempted frame therefore
  keeps its credit until the end of its resumed transmission.
* After preempting a frame, the MAC starts no other preemptable frame of the
  port until that frame's resumed grant has arrived and the frame has been
  finished, as frame preemption requires. Preemptable descriptors granted in
  the meantime, including one granted before the block has applied the
  preempted completion, wait in the MAC queue. Express frames go on.
* The bytes sent of a preempted completion count from the start of the frame.
* A core reset clears the resume state, so a frame that the MAC holds
  preempted at a core reset is never resumed. The MAC drops it and returns
  its credit.

Completions
===========

A completion transferred in cycle t is applied at the end of cycle t+2, and
decisions from cycle t+3 on see it. ``cpl_ready`` is high except during and
after a core reset, as given under Resets. One completion is taken per cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Effect
   * - done
     - When the index is in flight and the generation matches, the index is
       freed (F + 1), occupancy of the port in ``cpl_data`` falls by one, and
       the in-flight mark is cleared. If the port's resume flag is set for
       that index, the flag is cleared. Otherwise the completion is dropped
       and counted in CPL_DROPS.
   * - preempted
     - When the index is in flight and the generation matches, the resume
       state is set as above. Otherwise it is dropped and counted in
       CPL_DROPS.
   * - resumed
     - Counted in CPL_RESUMED, no other effect.
   * - reserved
     - Dropped and counted in CPL_DROPS.

The port field of a completion must name the port of its grant. The block
does not check it.

Registers
=========

The host reaches the registers through AXI4-Lite with 16-bit byte addresses
and 32-bit data. Address bits [1:0] are ignored. Unmapped addresses read 0 and
ignore writes. Reserved fields read 0 and ignore writes. Every response is OKAY
(0).

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 50

   * - Address
     - Name
     - Access
     - Reset
   * - 0x0000
     - ID
     - RO
     - 0x43514D01
   * - 0x0004
     - CTRL
     - RW
     - 0
   * - 0x0008
     - STATUS
     - RO
     - live
   * - 0x000C
     - LAUNCH_MISS
     - RO
     - 0, reserved for revision B
   * - 0x0010
     - REFUSE_THRESHOLD
     - RO
     - 0
   * - 0x0014
     - REFUSE_LATE
     - RO
     - 0
   * - 0x0018
     - REFUSE_HORIZON
     - RO
     - 0
   * - 0x001C
     - REFUSE_DISABLED
     - RO
     - 0
   * - 0x0020
     - CPL_DROPS
     - RO
     - 0
   * - 0x0024
     - CPL_RESUMED
     - RO
     - 0
   * - 0x0100 + 16p
     - PORT_CFG(p)
     - RW
     - 0x0004_0C00
   * - 0x0104 + 16p
     - PORT_STATUS(p)
     - RO
     - live
   * - 0x0108 + 16p
     - PORT_RESUME(p)
     - RO
     - 0
   * - 0x1000 + 256p + 4i
     - GCL(p, i)
     - RW
     - none, SRAM

Here p is the port (0 to 15) and i the entry (0 to 63). The six counters at
0x0010 to 0x0024 are 32-bit counts of refusals by reason and of completions,
saturating at 2^32 - 1 and cleared only by a core reset.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 20 15 65

   * - Register
     - Bits
     - Field
   * - CTRL
     - 2:0
     - k of alpha = 2^k, two's complement, -4 to 3
   * - STATUS
     - 10:0
     - Free descriptor count F
   * - STATUS
     - 16
     - Core ready
   * - LAUNCH_MISS
     - 4, 3:0
     - Flag and port, reading 0 in revision A
   * - PORT_CFG
     - 0
     - Enable, reset 0
   * - PORT_CFG
     - 12:8
     - Slot shift S, reset 12. A write below 8 stores 8, and one above 24
       stores 24.
   * - PORT_CFG
     - 19:16
     - Credit limit, reset 4. A limit of 0 stops the port's grants and a
       limit of 1 lets only express descriptors through, except that a
       resume, which needs no credit, goes at any limit.
   * - PORT_CFG
     - 27:24
     - Guaranteed minimum M, reset 0. Revision A has no minimum, and these
       bits read 0 there.
   * - PORT_STATUS
     - 10:0
     - Occupancy
   * - PORT_STATUS
     - 15:12
     - Outstanding credits
   * - PORT_STATUS
     - 21:16
     - Next slot N
   * - PORT_STATUS
     - 24
     - Express gate open
   * - PORT_STATUS
     - 25
     - Preemptable gate open
   * - PORT_STATUS
     - 26
     - Hold bit of the entry in effect
   * - PORT_STATUS
     - 27
     - Resume flag
   * - PORT_RESUME
     - 13:0
     - Bytes sent of the resume state
   * - PORT_RESUME
     - 25:16
     - Index of the resume state
   * - GCL
     - 31:0
     - The gate control list entry

PORT_CFG writes, and how they act on frames in flight, are covered under
"Where requests meet". A change of S shows in PORT_CFG at once and takes effect
at the port's next release of an event with no owed slot.

AXI4-Lite behaviour
===================

The front end holds one write address, one write data word and one read
address. Each of ``axi_awready``, ``axi_wready`` and ``axi_arready`` is high
while its holding register is free, so the three channels are taken
independently, also in one cycle and while an access runs. Accesses are carried
out one at a time. A write starts once its address and data are both held, a
read once its address is held, and when a write and a read could both start in
one cycle the write goes first. A read can therefore pass a write whose data
has not arrived. Responses come in the order the accesses were carried out.
Writes honour ``axi_wstrb`` byte by byte.

A write is applied in the core before its response is given. A read returns
the value of one ``clk`` cycle between its acceptance and its response. Outside
resets, a register access is answered within 16 ``axi_clk`` cycles of its
acceptance, or of the host taking the previous response if that is later, and
a gate control list access within 32.

A write to a gate control list entry is a read-modify-write of the 64-bit word
that holds the entry and its pair, made by the gate engine between its own
timer reads. The other entry of the word is never changed by it.

The readies ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
``axi_rst_n`` is low. After ``rst_n`` falls they fall within 7 ``clk`` cycles
(the reset's entry register, the register file's reset copy and the next
``axi_clk`` edge), and they stay low until the core is ready after the reset.
An address or data word taken before they fall is held by the front end, which
``rst_n`` does not reset, and its access is carried out after the core reset
ends.

Resets
======

Core reset alone
----------------

Let ``rst_n`` be low at the pin first in cycle r. From cycle r+3 every
``clk``-domain output holds its reset value: ``enq_ready``, ``cpl_ready``,
``tx_valid`` and ``free_valid`` are low. Transfers taken in cycles r to r+2 are
lost with the rest of the block's state. The reset empties every queue without
returning the buffers of queued frames, sets F to 1024, clears occupancy, the
in-flight bitmap and the resume state, closes every gate, returns every
register in the core to its reset value and clears the six counters. The gate
control list keeps its contents. Credit counts are kept, and returns are
counted during the reset. A grant shown on ``tx_valid`` in cycles r to r+2 was
counted when it was decided, so the MAC takes it and later returns its credit
like any other. No grant is counted that does not show on ``tx_valid``. The
count therefore matches the MAC queue through the reset, whatever the MAC
returns while it lasts.

Let ``rst_n`` be high at the pin first in cycle r'. The generation bit is
inverted, and grants after the reset carry the new value. ``enq_ready`` and
``cpl_ready`` rise no later than cycle r' + 16, and STATUS bit 16 reads 1 from
then on. A frame transferred in the first cycle ``enq_ready`` is high is decided
against an empty calendar with F = 1024. Because PORT_CFG resets with the port
disabled, it is refused as disabled. A completion transferred in the first
cycle ``cpl_ready`` is high finds the in-flight bitmap clear and is dropped.

An AXI4-Lite transaction in progress during a core reset completes after the
core reset ends. Its response follows the core's readiness. A write whose
response comes before cycle r+3 may be undone by the reset, and one whose
response comes later is applied after the reset.

AXI4-Lite reset alone
---------------------

Let ``axi_rst_n`` be low at the pin first in ``axi_clk`` cycle a. From ``axi_clk``
cycle a+3 the AXI4-Lite outputs hold their reset values, with every ready and
valid low. The transaction in progress is dropped without a response. If it was
a write, it is applied completely or not at all. The core and its registers
keep running. When ``axi_rst_n`` is high at the pin first in cycle a', the front
end leaves reset at cycle a'+3 at the latest, and an address offered in the
first cycle its ready is high is taken.

Both resets
-----------

While both resets are low together, the credit counts and the generation bit
are cleared as well.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Enqueue for slot N and the event of slot N
     - With k as defined under "Gate events and release", a frame decided
       in cycle k-1 or earlier is linked and released with slot N, and a
       frame decided from cycle k on with D < 2^S is refused as late.
   * - Frames in flight when the event fires
     - Every frame admitted for slot N before it closed is released with
       slot N. The release waits for the last of them, which can add up to
       three cycles to the release.
   * - Enqueue and release on one list
     - A release hands over exactly the frames admitted for that list before
       the slot closed, in admission order. An enqueue after the release with
       the same slot number belongs to the next calendar cycle (D of 63 slots
       or more) and goes into the emptied word.
   * - Completion and allocation of one index
     - An index freed by a done completion can be given out again only after
       the completion is applied. When it is given out again is free. F counts
       it from cycle t+3.
   * - Done completion for an index not in flight, of the old generation, or
       repeated
     - Dropped and counted in CPL_DROPS. F, occupancy, the in-flight bitmap
       and the resume state do not change.
   * - AXI write and gate engine read of one GCL word
     - A timer read after the write's response sees the new entry. A timer
       read during the write sees the whole old entry or the whole new one.
       The other entry of the word is never disturbed. The pending entry N
       has been read at the previous release, so a write to it applies one
       calendar cycle later.
   * - Two AXI accesses to one register
     - They are served one after the other. When a read and a write wait
       together, the write goes first and the read returns the written value.
   * - PORT_CFG write while frames of the port are in flight
     - Frames decided before the write is taken use the old value, and frames
       decided after its response use the new one. A frame decided in between
       may use either, and each decision uses one value. A disable leaves
       frames already admitted to go out. A new S applies from the port's next
       release of an event with no owed slot, and admission keeps using the
       old S until then. Frames decided before it keep the slot computed with
       the old S. A new credit limit applies to grants decided after the write is
       applied.
   * - CTRL write while frames are in flight
     - As for PORT_CFG. Each decision uses one value of k.
   * - Credit returned in the cycle of a grant
     - A return at the pin in the cycle ``tx_valid`` shows a grant of the same
       port is counted two cycles later, after that grant. Both are counted,
       by the rule under Credits.
   * - Preempted completion and a preemptable grant of the same port
     - A preemptable grant decided before the completion is applied (cycle
       t+2) goes out and waits in the MAC queue until the preempted frame is
       finished. From cycle t+3 on the port's next preemptable grant is the
       resume.
   * - ``hold_req`` rising in the cycle of a grant
     - A preemptable grant of the port shown in that cycle (t) or the next
       (t+1) goes out. None is shown from cycle t+2 on.
   * - Two ports due in one cycle
     - Their gate bits take effect together, two cycles later. They are
       released in different cycles, round robin. Which goes first is free.
   * - Core reset in mid-transfer
     - As under Resets. Transfers taken up to cycle r+2 are lost.
       Completions and credits for earlier grants may still arrive after the
       reset, where completions are dropped by the checks and credits are
       counted.
   * - AXI4-Lite reset in mid-transfer
     - The transaction is dropped without a response, as under Resets.
