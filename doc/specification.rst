=========================
Calendar queue manager
=========================

The calendar queue manager (``cqm``) holds the descriptors of frames that carry
a launch time and releases them to the transmit side of a 16-port 25GbE
time-sensitive-networking switch on each port's gate schedule. There is one per
chip, and it carries industrial and in-vehicle backbone traffic. The forwarding
pipeline offers one 80-bit descriptor per cycle. Each frame is admitted by a
dynamic threshold on the free descriptor count, stored, and linked onto a list
that belongs to its port, its class (express or preemptable) and the gate slot
of its launch time. When the gate event of that slot fires, the slot's lists
are handed to the port's transmit lists, and a 16-way selector grants one
transmit descriptor per cycle against the MAC's credits. Completions from the
MAC free the descriptors. Refused frames give their buffer back on the
buffer-free interface.

The block is implemented flat in ASAP7 at 937.5 MHz (1066.6 ps), which is
12/5 of the 390.625 MHz 25GBASE-R MAC clock. It holds about 50,000 cells and
twelve SRAM macros. What you see at the ports and registers, with every
latency and every ordering rule, is specified in the interface document
(``interface.rst``). This document is the plan: how the block is built, why,
and where its limits are.

Units
=====

The top, ``cqm``, only instantiates and connects the units below. Every unit
runs on ``clk`` except the AXI4-Lite front end, which runs on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Enqueue and admission
     - ``cqm_admit``
     - Input skid register, slot and bank of each frame, the one-cycle
       admission decision, occupancy per port, refusals on ``free_*``
   * - Free list
     - ``cqm_alloc``
     - 1,024-bit flop bitmap of free indices, a ready queue per descriptor
       bank refilled by a pipelined find-first-set, free count
   * - List update
     - ``cqm_link``
     - Calendar read-modify-write with bypass, write-holding register per
       bank, live bitmap, stage lane and staging registers, next-pointer link
       writes
   * - Gate engine
     - ``cqm_gate``
     - ``tod_ns`` pipeline, 16 port timers, gate control list reads, slot
       closing and release
   * - Transmit selector
     - ``cqm_txsel``
     - Transmit segment queues, fetch engine, prefetch per port and class,
       grant with credits and hold, preemption resume, completions,
       generation bit, in-flight bitmap
   * - Registers
     - ``cqm_regs``
     - AXI4-Lite front end on ``axi_clk``, register file on ``clk``, gate
       control list accesses through the gate engine
   * - Memory wrappers
     - ``cqm_sram_256x64``, ``cqm_rf_128x64``
     - One wrapper per macro type, inputs and outputs registered
   * - Clock gate
     - ``cqm_clock_gate``
     - Wraps the library's integrated clock gate, test enable tied to
       ``scan_en``

The sizing parameter is ``PREFETCH_DEPTH``, the number of descriptors
prefetched per port and class. It is planned at 2 and may be set from 1 to 4
without changing throughput. The first synthesis sets it to the value whose
cell count lies nearest 50,000.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Store
     - Macros
     - Organization
   * - Descriptor store
     - ``u_desc_store[0..3]``, ``fakeram_256x64``
     - Index bits [1:0] select the bank and [9:2] the row. One 64-bit
       descriptor per word.
   * - Next pointers
     - ``u_next_ptr[0..1]``, ``fakeregfile_128x64``
     - Index bit [9] selects the macro, [8:2] the row and [1:0] one of four
       16-bit lanes, with the 10-bit pointer in the lane's low bits. Lanes
       are written under the bit mask.
   * - Calendar
     - ``u_calendar[0..3]``, ``fakeram_256x64``
     - One word per port and slot. The bank is
       slot[1:0] ^ port[1:0] ^ port[3:2] ^ slot[3:2] and the row is
       {port, slot[5:2]}.
   * - Gate control list
     - ``u_gcl[0..1]``, ``fakeram_256x64``
     - One word per port and entry pair. Port bit [0] selects the bank,
       {port[3:1], entry[5:1]} the row and entry[0] the half (0 is bits 31:0).

A calendar word holds the express list in bits 31:0 and the preemptable list in
bits 63:32. Each list has a head (bits 9:0), a tail (19:10), a count (30:20) and
an epoch bit (31). The stored descriptor keeps the buffer handle (63:44), the
length (43:30), the traffic class (29:27) and the low 27 bits of the launch
time (26:0). Its port and class are implied by the list that holds it.

The kit's Verilog model of ``fakeregfile_128x64`` has the wrong ports, so the
testbench uses a model written from the macro's LEF and Liberty pins. The
``fakeram_256x64`` has no write mask, so every partial write is a
read-modify-write.

Pipelines
=========

Every port input is registered in the first flop past the pin and every port
output is driven straight from a flop. A wrapper registers the request of a
macro at the end of the cycle in which it is presented, the macro is accessed
in the next cycle, and its output is registered in the channel beside it. Read
data are therefore valid three cycles after the request is presented. A write
presented in cycle t is in the array from cycle t+2.

Enqueue
-------

An enqueue moves through five stages, one per cycle, without stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - E0
     - The skid register (two entries) holds the descriptor. The frame's slot
       (launch[S+5:S]), epoch (launch[S+6]), calendar bank and row are
       computed with the port's effective slot shift S.
   * - E1
     - Admission is decided (see below). On admission the ready index is taken
       from the free list, the descriptor write to its bank is presented, and
       occupancy and the free count are updated. The calendar read of the word
       is presented in the same cycle, before the decision is known, unless a
       newer copy is held inside the block or the word is not live. A refusal
       is registered toward ``free_*``.
   * - E2
     - Calendar and descriptor macros are accessed.
   * - E3
     - Calendar read data are registered in the channel.
   * - E4
     - The list is merged with the newest copy of the word. The result is
       written to the port's staging register when the word is the port's
       staged slot, and otherwise to the bank's write-holding register. An
       append onto a non-empty list writes next[old tail] = index.

The decision drives only the enables of the descriptor write, the index take
and the link operation. Addresses and data come from E1's flops, so the
decision's fan-out stays small and inside the west region.

A calendar read of a word that is in E2 to E4, waits in a write-holding
register, or is staged takes the newest copy from there. Repeated enqueues to
one list therefore need no read. A word whose live bit is clear is known to be
empty and is not read either. Each bank has one write-holding register, which
drains into the macro on any cycle in which the bank is not read. When E1 needs
a read of a bank whose holding register is still full, E1 stalls, ``enq_ready``
falls once the skid register is full, and decisions slip without changing
order. E1 also stalls while the free count is above zero but no index is ready.

Stage lane and staging
----------------------

Each port has one point of decision for its next slot N. As soon as N
advances, the gate engine asks the link unit to stage word N. The stage lane
reads the word in a cycle in which its bank is free, takes the newest copy from
the pipeline and the holding register, clears the word's live bit and loads
the port's 64-bit staging register. From then on every enqueue for slot N (the
7-bit slot and epoch matching) merges into the staging register and costs no
bank access. In normal operation staging completes long before the event,
because a slot lasts at least 2^8 ns, which is 240 cycles.

Release
-------

The event of slot N becomes due when ``tod_ns`` reaches the event time E (see
Gate events). The ``tod_ns`` input register, the registered distribution stage
and the registered compare delay the time by three cycles, so each timer
compares the delayed time plus 3 ns, the least the time can advance in three
cycles. The event is then found due in the cycle in which ``tod_ns`` at the pin
first reaches E or in one of the two cycles after, and never earlier. The slot
closes for admission in that same cycle, because the compare result comes from
a flop.

The release of an idle port, in the worst case, runs as follows, where d is
the cycle in which the event is found due.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - d
     - The timer finds the event due. The release arbiter picks one port.
   * - d+1
     - The release is registered. The link unit moves the staged word into
       its release register, and the slot's gate bits are loaded.
   * - d+2
     - The slot's gate bits take effect. The selector loads the segments and
       presents the read of the first express descriptor to its bank. The read of its next pointer is
       presented in the same cycle.
   * - d+3
     - The descriptor macro is accessed.
   * - d+4
     - The descriptor is registered in the channel.
   * - d+5
     - The grant takes the descriptor from the channel's output register,
       and the prefetch entry is written in parallel.
   * - d+6
     - ``tx_valid`` is high with the descriptor.

Since d is at most two cycles after the pin reaches E, ``tx_valid`` follows at
most eight cycles after it, within the bound that the interface states. The
gate control list entry and the next slot's calendar word are read ahead and
never sit in this series, because the events of a port are at least 64 ns
apart (see Gate events).

The release waits while a frame admitted for slot N is still between E1 and
its merge, while the staging of word N is not complete, or while the
selector's segment queue for the port has no room. Only one port is released
per cycle.

Fetch and grant
---------------

A transmit list is a queue of released segments, each a head index and a
count. Appending a segment needs no next-pointer write, so a release can
never race a pointer read. The fetch engine presents one descriptor read and
one next-pointer read per cycle, round robin over the lists that have prefetch
room and no pointer read pending. It skips the descriptor bank that E1 writes
in that cycle, which it learns from E1's admit decision in the same cycle: a
refused frame writes nothing and leaves the bank to the fetch engine (review
finding R12). Express and
preemptable entries are prefetched apart, so preemptable entries held by a
closed gate or by ``hold_req`` never keep an express frame out.

The grant picks one port per cycle, round robin over the ports that have an
eligible descriptor and credit. Within a port express goes first among the
descriptors that the selector has fetched, one for each list, and the next
one is fetched after a grant. The interface, Transmit, gives how long that
fetch can take. The grant is decided from
registered inputs and counters, and ``tx_desc`` is registered at the east
edge, so ``tx_valid`` follows the decision by one cycle.

Completions
-----------

A completion is registered at the west edge, checked in the next cycle against
the in-flight bitmap and the generation bit, and applied at the end of that
cycle. A done completion frees its index into the bitmap, lowers the port's
occupancy and raises the free count. The allocator's find-first-set picks up
the freed index some cycles later, but the free count includes it at once.

Admission
=========

The admission rule is Choudhury's dynamic threshold scheme, as described in
Subasi and Koklukaya, Performance improvement of dynamic buffered ATM switch,
section 1.
The longest queue that a port may hold is proportional to the unused part of
the common descriptor pool, so one busy port can never take the whole pool,
and an idle pool lets a single port grow. Here the pool is the 1,024
descriptors, the queue is a port's occupancy (descriptors admitted and not yet
completed as done), and the factor alpha is a power of two, 2^k with k from
-4 to 3 in CTRL. A frame is admitted while occupancy is below alpha times the
free count F.

Each decision sees the occupancy and free count left by the previous frame
and by every done completion applied in an earlier cycle, so the rule closes a
loop of one cycle. The loop is built in one form on purpose. The port's count
is selected first (a 16-way multiplexer of 11-bit counts, steered by E1's port
flop), and the selected count is then compared with the free count shifted by
k. The shift is steered by a register, so it settles early. The new counts are
precomputed as count + 1 and count - 1 and chosen by the decision. The loop is
about 14 levels of logic and stays inside the west region.

The guaranteed-minimum change (see Late changes) adds a second term that
compares the same selected count with the port's minimum. That compare is
shorter than the threshold compare and runs beside it, so the change adds a
single OR at the decision. Revision A keeps at least 60 ps of setup slack at
the admit decision for it. The routed timing ECO holds this reserve: it times
every path into the decision's registers against the period less 66 ps and
resizes cells on them until they meet.

Late, beyond-horizon and disabled refusals do not depend on the previous
decision. They take the full cycle beside the loop and join the decision at
its last gate.

Calendar, slots and epochs
==========================

Each port has a slot width of 2^S ns, with S from 8 to 24 set per port. The 64
slots of a port form its calendar cycle, and slot i is governed by gate control
list entry i. A frame's slot is launch[S+5:S] and its epoch is launch[S+6]. The
gate engine holds, per port, the start time B of the next slot to be released
(slot N), aligned to 2^S.

A frame's offset D is its 38-bit launch time L less the low 38 bits of B,
taken modulo 2^38. A frame is late when D is negative, or when it falls in
slot N after slot N has closed. It is beyond the horizon when D reaches 64
slots. Every other frame is linked onto its slot. The interface document
states the rule exactly. Note that lateness is judged against the release of
the frame's slot and not against the time of day, so a frame whose launch
time has passed is still linked while its slot is held.

The window's edges behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Offset D from B
     - Outcome
   * - D = 0
     - Slot N. The frame merges into the staging register while slot N is
       open and is refused as late once it is closed.
   * - D = 2^S - 1, slot open
     - Slot N, as for D = 0. This is the last nanosecond of the slot.
   * - D = 2^S - 1, slot closed
     - Refused as late.
   * - D = 2^S
     - Slot N+1, linked even while slot N is closed.
   * - D = 64 * 2^S - 1
     - Slot N+63 (mod 64), the word released last, which its release left
       empty. Its 7-bit slot and epoch is N7 + 63 (mod 128).
   * - D = 64 * 2^S
     - Refused as beyond the horizon. Its slot number equals N, which the
       horizon keeps apart.
   * - D[37] = 1
     - Refused as late. This covers every launch time before B and every
       launch time more than 2^37 ns ahead.
   * - Wrap of L at 2^38
     - No effect. D is taken modulo 2^38, and 2^38 is a multiple of
       2^(S+7), so slot and epoch run on across the wrap.

A one-bit epoch repeats every second calendar cycle, so it cannot mark a
released list as stale. Every release therefore leaves its word empty, by
clearing the word's live bit when it is staged. A word holds only the frames
linked to it since it was last staged, and they go out together when it is
next staged and released. They belong to one calendar cycle unless S changed
or the port realigned in between. The epoch lets the link unit tell an
enqueue for the staged slot N from one for the same slot number a calendar
cycle later, which goes into the emptied word.

Gate events
===========

An entry of the gate control list holds an express gate bit, a preemptable
gate bit, a hold bit and a 24-bit offset in ns. The event of slot N has the
64-bit time E = B + min(offset, 2^S - 64). At the event, slot N is closed,
and two cycles later the entry's gate bits take effect. Once every frame
admitted for slot N has merged and the selector has room for its segments,
the slot's two lists go to the selector, B advances by 2^S and N by one
(mod 64). The entry of the new slot N is then
read and its event time computed, long before that event falls due.

The gates follow the list in time even when a release has to wait. Every
port's armed entry keeps its gate bits beside the event time, and the gate
engine applies them in the cycle after the event falls due, on all ports at
once, while releases go one port a cycle. An event once due stays due until
it is released or taken, so a backward step of ``tod_ns`` cannot reopen a
slot whose release is under way. Each port keeps a timer apart from the
release pointer (B and N above), as a count of owed slots: the timer's slot
is N plus the count and starts at B plus the count times 2^S, so only the
count is stored. A due event that cannot be released at once, because the
selector's segment queue for the port is full, the word is not yet staged or
a merge is pending, is taken by the timer, one port a cycle: the slot is
counted as owed, the timer's slot start advances and the next entry is
read. Owed slots are released in slot order as soon as the
selector has room, and their gates are not applied again. Without this, a
closed gate whose segments filled the selector could never reopen, since the
entry that reopens it was applied only by a release (review finding R11). The
owed count has 7 bits. The event taken at 127 owed slots wraps it to 0 and
realigns the port (see Realignment), so the timer never stops. A change of S
waits for a release with no owed slot, which may wait for the releases of
other ports, so the old schedule runs on while slots are owed.

Events fire in slot order, one at a time per port. The event uses an offset
of at most 2^S - 64 ns, so it lies inside its slot and the next event of the
port follows at least 64 ns later. The entry of the next slot is read only
once an event has been taken, and its word is staged only after the release.
With slot 5 at offset 250 and slot 6 at offset 0 under S = 8, the events were
6 ns apart and an idle port's first descriptor of slot 6 came 9 cycles after
its event, against the bound of 8 (case C1 of the design review). 64 ns, 60
cycles, also covers the stage reads of sixteen aligned ports that share four
banks. The limit is applied as the entry is captured, and the offset reads
back as written.

After a core reset, and at the first event after a change of S that is
released with no owed slot, a port initializes from the time of day. B is tod with its low S bits cleared (the
start of the slot that holds the current time), N is tod[S+5:S], and entry N
is read. After a core reset both gates are closed and hold is 0 until the
first event. After a change of S the gates of the event released last stay in
effect until the first event under the new S.

Realignment
-----------

A port's releases can fall behind its events by more than the owed count
holds, for example while ``hold_req`` keeps a preemptable segment in the
selector and every slot holds a preemptable frame. Its timer can also lose the
time of day when ``tod_ns`` steps. In both cases the port realigns: B moves by
a whole multiple of 128 slots (2^(S+7) ns), forward or back, while N, the
epoch bit, S and the owed count keep their values. The timer's slot (N plus
the owed count) and its start move with B.

Because the move is a multiple of 128 slots, every word keeps its slot number
and epoch. The staged word stays staged, and the lists in the calendar stay
where they are. A list that was passed over waits in its word until the
release pointer next reaches that word, and goes out with that release, ahead
of the frames admitted for the word afterwards. Every admitted frame is thus
sent, late after a forward move and early after a backward one, and lists of
one port still go out in slot order. Admission uses the new B at once, so
frames that launch before it are refused as late, and the horizon moves with
it. Any other move would change N or the epoch under the staged word and
would let a word hold frames of two calendar cycles.

A port realigns in two cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - New position
   * - An event is taken with 127 slots owed. The count wraps to 0, so the
       timer's next slot is 128 slots after N.
     - B moves ahead by the multiple of 128 slots that puts the timer's next
       slot on the latest start not after the start of the slot that
       follows the time of day. With the timer on time this is 128 slots.
       The event's gates take effect as for any event taken.
   * - An entry is read whose slot (the timer's slot) starts 128 slots or
       more before the time of day, or more than 128 slots after it.
     - B moves so that the timer's slot becomes the latest one that starts
       at or before the time of day. The entry is not armed.

The entry check covers a forward step of ``tod_ns``, because the event that
was armed falls due at once and the entry of the next slot is then read. A
backward step leaves the armed event in the future, so the gate engine
compares each ``tod_ns`` sample with the one before it. When the time has
gone back, every armed port reads its pending entry again, and the check
follows within a few cycles. In normal operation the timer's slot starts at
most one slot after the time of day and never 128 slots before it, so the
check never fires.

The new B is computed on the initialization path, one port a cycle, from the
time of day, the port's slot number and epoch, and its owed count. While a
port realigns, slot N is closed and releases of the port wait. The port then
reads the entry of its timer's slot and goes on as usual. The events between
that slot and the time of day, at most 127, are due at once and are taken one
after another. When the selector has room each of their slots is released
within 48 cycles of the one before, because every release waits for its
entry read and for the staging of the next word. The gates keep their state
until the first of these events.

The realignment adds a mode to the initialization path, a 56-bit adder on its
result, a 57-bit subtraction at each of the two entry capture lanes and one
64-bit compare of the time of day. It adds no cycle to an enqueue or to the
release of a port that is on time.

Transmit
========

A port's express descriptor is eligible when the express gate is open. A
preemptable descriptor is eligible when the preemptable gate is open,
``hold_req`` for the port is low and the current entry's hold bit is 0. Within a
class descriptors go in list order and lists in release order.

Credits are counted per port as outstanding descriptors. A grant that is not
a resume adds one and each cycle with the port's ``crd_return`` bit high takes one away, never below
0. An express descriptor is granted while the count is below the credit limit
in PORT_CFG, and a new preemptable descriptor only while it is at least two
below. The last credit is kept for express because preemptable frames held in
the MAC by ``hold_req`` keep their credits. Had they taken all of them, an
express frame could not reach the MAC to preempt them (case C3 of the design
review). Both compares are made a cycle ahead for both outcomes of the grant,
so the grant still sees only flops.

A preempted completion stores the descriptor index and the bytes sent as the
port's resume state, and the index stays in flight. The port's next
preemptable grant sends that descriptor again with the resume bit set, ahead
of any other preemptable descriptor of the port. The resumed grant carries the
bytes sent in the low launch time bits, which a resumed frame has no use for,
so the MAC is told where to restart (C6). It needs no credit, because the
preempted frame keeps its own until it is finished. One resume state per port
is enough only because the MAC starts no other preemptable frame of the port
while one is preempted, as frame preemption requires. A resume grant that
needed a credit could then wait for ever behind preemptable frames that the
MAC holds for it (C2). The interface document lists what the MAC must do.

Each grant carries a generation bit, which the completion echoes. The bit is
inverted at the end of each core reset. A completion is acted on only when its
index is in flight and its generation matches. Any other is dropped and
counted. That keeps completions for grants made before a core reset from
freeing an index that was given out again after it.

Resets
======

Each reset input is registered where it enters, and each unit takes its own
registered copy. Both resets are synchronous and active low.

A reset of ``rst_n`` alone empties every queue, fills the free list, clears
occupancy, the live bitmap and the in-flight bitmap, closes every gate and
returns the registers to their reset values. The live bitmap is in flops and
clears in one cycle, so the calendar SRAM needs no clearing pass. The gate
control list is an SRAM and keeps its contents. The credit counters are kept,
and returns are still counted during the reset, so no port overfills the MAC's
queue and no port is left without credit. The counters are loaded only while
both resets are low. The grant is gated by the selector's own reset copy, and
so is the ``tx_valid`` flop a cycle later, so every grant that was counted
shows on ``tx_valid`` and none is cancelled on its way to the MAC (C4). The buffers of frames that were
queued are not returned on ``free_*``. The generation bit is inverted when the
reset ends. While the reset lasts, and for a few cycles after it, the ready
outputs are low.

A reset of ``axi_rst_n`` alone drops the AXI transaction in progress and leaves
the core and its registers running.

The credit counters and the generation bit are cleared only while both resets
are low together, which a power-up does.

Mode changes
============

The port enable (PORT_CFG) gates admission only. A disabled port refuses new
frames, and its timers, releases and transmission go on, so its queued frames
still go out.

A change of S takes effect at the port's next release of an event with no
owed slot. The port releases slot N under the old width and then
initializes from the time of day with the new width. Events taken while slots
are owed keep the old width. Frames already linked stay in their words and go out when the new
schedule reaches each word, which can be earlier or later than their launch
times. To change S cleanly, you disable the port, wait until its occupancy in
PORT_STATUS is 0, write S, and enable the port after N has moved.

A gate control list entry is read when the slot before it is released, so the
entry of the pending slot N has already been read. A write to any other entry
applies from its next read. A write to entry N applies one calendar cycle
later. You can read N from PORT_STATUS before you rewrite a running schedule.

A forward step of ``tod_ns`` of fewer than 128 slots makes the passed events
due at once. They fire one after another, each a few cycles after the last,
and release their lists late. A step of 128 slots or more realigns the port
after its armed event, so at most 128 events are taken whatever the size of
the step. A backward step of at most 128 slots holds the port until
``tod_ns`` reaches E again. Its gates stay as they are, and frames that launch
before B are refused as late. A backward step of more than 128 slots
realigns the port.

Throughput
==========

The block takes one enqueue and one transmit descriptor per cycle, 937.5 M/s
each, against the 595 M/s of minimum-size frames on sixteen 25GbE ports.
Enqueues to the staged slot cost no bank access, and repeated enqueues to one
list are served from the bypass. An enqueue to a live word that is held
nowhere inside the block costs its calendar bank a read and, later, a write.
The banks are single-ported, so a stream of enqueues to distinct live words of
one bank runs at one enqueue per two cycles at worst, 468.75 M/s.

The bank map slot[1:0] ^ port[1:0] ^ port[3:2] ^ slot[3:2] spreads the
schedules that switches use. An aligned schedule, in which every port opens the
same slots, puts four ports in each bank. A four-way stagger, in which port p
opens the slots with slot mod 4 = p mod 4, is spread by slot[3:2] and
port[3:2]. No fixed map onto four banks spreads every schedule, and for this
map the worst case is a sixteen-way stagger in which port p opens only the
slots with slot[3:0] = p. All of its words fall in bank 0.

The descriptor store has no conflict, because the fetch engine skips the bank
that E1 writes. The next-pointer macros take at most one link write per cycle
and one pointer read per cycle on separate ports.

Size
====

The table counts flops and cells per unit at a depth of 2. It starts from the
planning figures and adds what the review's fixes brought in: the live bitmap
and the staging registers in the list update (the staging registers move there
from the gate engine) and the in-flight bitmap in the selector. The wrapper
flops follow from the macros' pins, which are 74 inputs and 64 outputs on each
``fakeram_256x64`` and 144 and 64 on each ``fakeregfile_128x64``, 1,796 flops in
all. Every figure is an estimate until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Flops
     - Cells
   * - Enqueue and admission
     - 900
     - 5,000
   * - Free list
     - 1,300
     - 6,500
   * - List update, with live bitmap and staging registers
     - 2,950
     - 9,900
   * - Gate engine
     - 2,400
     - 8,500
   * - Transmit selector, with in-flight bitmap
     - 6,000
     - 21,400
   * - Registers
     - 1,200
     - 4,500
   * - Memory wrappers
     - 1,800
     - 4,000
   * - Total
     - 16,550
     - 59,800

A depth of 1 removes about 2,400 flops of prefetch buffer and about 3,500
cells, which gives about 56,000. The estimate thus points to a depth of 1. If
the first synthesis confirms it, the block lands above 50,000 at every depth,
and no logic is added or removed to reach a size.

Floorplan
=========

The core is a rectangle of aspect 1.6 at 46% utilization, counting the macros.
The planning figures give about 8,100 um2 of cells. The macros take
10 x 16.72 x 42.0 um plus 2 x 8.36 x 33.6 um, which is 7,584 um2. The core
area is then (8,100 + 7,584) / 0.46 = 34,096 um2, which gives about
233 x 146 um. The cells start near 31% of the area the macros leave free. The
core is sized again from the first synthesis's area. Each 1,000 um2 of cells
above the plan adds about 7.5 um of width and 4.7 um of height, so the
estimate above gives about 238 x 149 um.

Macro rows
----------

The macros sit in two rows flush with the south and north core edges. All of
their pins are on one edge in M4, so only the orientations R0 and MY are used.
Each ``fakeram_256x64`` pair faces across a 14 um channel (MY to the west, R0 to
the east) that holds each bank's input and output registers. A pair needs 276
wrapper flops in 14 x 42.0 = 588 um2, about 17% of the channel at 0.36 um2 per
scan flop before buffers, which leaves room for the multiplexers and the hold
buffers. The two ``fakeregfile_128x64`` macros both stand R0, with their pins
to the west. A mirrored register file left the router spacing errors at its
pins, because its M4 obstruction stops 0.1 um short of the pin edge, so the
pair does not face.

The built floorplan has a die of 254.6 x 160.6 um (40,887 um2) and a core of
250.5 x 156.3 um (aspect 1.60) at 46% starting utilization, sized from the
synthesized area of the gated RTL. The macros stand at these places
(lower-left corners, from the routed layout of the seventh whole run, commit
acf0df0):

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Row
     - Macros, west to east, with x (um)
     - Windows
   * - South, y = 2.16
     - Next-pointer 0 R0 (14.05) and 1 R0 (36.41); descriptor store 0 MY
       (44.77) and 1 R0 (75.49); descriptor store 2 MY (157.68) and 3 R0
       (188.40); gate control list 0 MY (205.12) and 1 R0 (235.84)
     - Scan pins west of 14; clock and reset pins between 92.2 and 157.9
   * - North, y = 116.45
     - Calendar 0 MY (16.05) and 1 R0 (46.77); calendar 2 MY (63.49) and
       3 R0 (94.21)
     - ``free_*`` at the west end, ``tod_ns`` in the middle, AXI4-Lite at
       the east end

The band between the rows is 156.3 - 2 x 42.0 = 72.3 um high and holds the logic
along the data flow. Admission, the free list and the list update are placed at
the west, next to the enqueue and completion pins and to the calendar banks.
The gate engine is placed under the ``tod_ns`` window, and the transmit selector
with its prefetch buffers at the east. The register file is placed at the
north-east under the AXI4-Lite window.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
   * - West
     - Enqueue, completion
     - 116
     - M4, 0.53 um over the 62 um band
   * - East
     - Transmit, credits, hold
     - 105
     - M4, 0.59 um over the band
   * - North
     - ``free_*``, ``tod_ns``, AXI4-Lite
     - 33, 64, 114
     - M5, about 0.6 um in each window
   * - South
     - Clocks and resets in the middle, scan at the west end
     - 4, 33
     - M5

Power grid
----------

The grid uses M1 and M2 rails on the cell rows, M5 and M6 straps, and M7
straps that are the block's supply pins. Nothing is routed above M7. The
macros join the grid through M5 straps over their M4 supply pins. Static IR
drop must stay within 2% of 0.63 V, 12.6 mV, on each rail. The block's drop,
measured at its M7 pins, and the chip grid's drop add, and together they must
stay within this limit. The macros draw 4 mW each for the ten
``fakeram_256x64`` and 3 mW each for the two ``fakeregfile_128x64``, 46 mW or
73 mA in all. The strap pitch is set from the first static IR run.

Clocking
========

``clk`` and ``axi_clk`` enter in the south window. ``axi_clk`` is ``clk`` divided
by two outside the block, with its rising edges aligned to every other rising
edge of ``clk``. Both clocks are timed as related clocks of fixed phase, so no
path is asynchronous and no synchronizer is used. The crossing between the
AXI4-Lite front end and the register file is a four-phase request and
acknowledge handshake on levels, timed single-cycle in the faster clock. The
two trees are balanced to one mean insertion delay, because their difference
is skew on those paths.

The ``clk`` tree is rooted at the south middle. Idle standard-cell power
(links up, timers running, no frames) must stay within 16% of full load, so
almost every register is behind a clock gate that is closed in the idle
window, and those gates sit high in the tree, as described below.

Clock gating
------------

Each unit has one coarse gate, an instance of ``cqm_clock_gate`` named
``u_unit_gate`` inside the unit (``u_link.u_unit_gate.u_icg`` in the flat
netlist). The coarse gates sit directly below the root trunk. Below each one
sit word gates: the explicit gates of the transmit selector
(``u_entry_gate`` and ``u_resume_gate``) and the gates that synthesis infers
for every enable shared by at least 8 bits (``CLOCK_GATING=1``), among them
one for each 16-bit word of the live, in-flight and free bitmaps. A flow
script finds the coarse gates with ``get_cells -hierarchical
*u_unit_gate*`` and the word gates as the other ``ICG`` cells. An inferred
gate is named after the first register behind it
(``u_txsel.clockgate_inflight_word_712`` gates ``inflight_word[719:712]``),
so the same gate has the same name in the syntheses of revision A and of
each ECO. Before the tree is built, each word gate that clocks a port
register is set at the mean place of its registers, so that the port
registers stay within their clock budget.

.. list-table:: Coarse gates
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Registers behind it
   * - ``u_admit.u_unit_gate``
     - E1, occupancy, refusal register and counters
   * - ``u_alloc.u_unit_gate``
     - Bitmap, search pipeline, ready queues, free count
   * - ``u_link.u_unit_gate``
     - E2 to E4, stage lane, staging, holding and history registers, live
       bitmap, the calendar wrappers and the write port of the next-pointer
       wrappers
   * - ``u_gate.u_unit_gate``
     - Port state, slot starts, initialisation, gate control list reads and
       accesses, release and event arbiters, the gate control list wrappers
   * - ``u_txsel.u_unit_gate``
     - Segment queues, fetch, prefetch, credits, grant, completions,
       in-flight bitmap, the descriptor store wrappers and the read port of
       the next-pointer wrappers
   * - ``u_regs.u_unit_gate``
     - Register file on ``clk``

A memory wrapper runs on the clock of the unit that presents its requests,
and the macro itself takes the same clock. The next-pointer wrapper has a
write clock from the list update and a read clock from the transmit
selector.

Free-running registers
~~~~~~~~~~~~~~~~~~~~~~

Only registers that load from the pins, must see every cycle, or start a
wake run free. ``make synth`` counts them by unit. The figures below are
from the synthesis of commit 8ce5f17.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Registers
     - Registers on a clock port
   * - Admission
     - 5
     - Skid valid bits, ``enq_ready``, reset copy and tail of the gate
   * - Free list
     - 2
     - Reset copy and tail of the gate
   * - List update
     - 3
     - Live bit of the next E1 word, reset copy and tail of the gate
   * - Gate engine
     - 146
     - ``tod_ns`` input and compare registers (128), ``due_q`` (16), reset
       copy and tail of the gate
   * - Transmit selector
     - 37
     - Credit and hold capture (32), completion valid, ``cpl_ready``, reset
       delay, reset copy and tail of the gate
   * - Register file
     - 4 and 62
     - Ready flags, reset copy and tail of the gate on ``clk``, the
       AXI4-Lite front end on ``axi_clk``
   * - Reset pipes
     - 10
     - Reset copies, 8 on ``clk`` and 2 on ``axi_clk``
   * - Total
     - 269
     - 205 on ``clk``, 64 on ``axi_clk``

Beside them, 43 gates sit on a clock port: the 6 coarse gates, 20 inferred
gates of the enqueue skid descriptors and 4 of the completion data, whose
enables come from the pins, and 13 of the AXI4-Lite front end. The other
16,537 registers are behind 1,667 gates.

Wake conditions
~~~~~~~~~~~~~~~

A coarse gate passes the edge at the end of cycle t when its enable is high
in cycle t. The enable is an OR of flops of the units, with at most a compare
or a 16-bit reduction in front of a few of them. A register behind the gate
changes only in a cycle in which one of its unit's wake terms is set. A flop
behind the gate whose value is 1 is itself a wake term, so it is cleared by
the next edge. A register whose value is read only under its valid (the
initialisation and lane pipelines of the gate engine, the stage lookup of
the list update) may keep an old value while the gate is closed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Wake terms
   * - Admission
     - Skid head valid, E1 valid, ``free_valid``, the selector's occupancy
       decrement
   * - Free list
     - Returned index at the input and in its register, E1 valid (a take
       comes from E1 only), search valid, room in a ready queue (a superset
       of a search that can start, which would put the bitmap's reduction on
       the enable), no index held while a queue has one
   * - List update
     - E1 valid, E2 to E4 and next-pointer valid, stage lane valid bits, a
       stage request not yet picked or pending, a release, full holding
       registers and merge history, the calendar wrappers' and next-pointer
       write port's accesses
   * - Gate engine
     - Any ``due_q``, owed slot, release or event strobe, slot advance,
       initialisation or entry request, gate control list lane or access,
       ``gate_ready`` low, the register file's ``gcl_req``, the
       configuration strobe, the gate control list wrappers' accesses, and
       a backward step of the time of day (review finding R13)
   * - Transmit selector
     - A release, a list with a segment, a queued segment or a prefetch
       entry, a port with a pending resume, a resume read or a credit
       return, fetch candidates and stages, ``tx_valid``, the completion
       stages, E1 valid (admission's descriptor write), the configuration
       strobe, the descriptor store's and next-pointer read port's accesses
   * - Register file
     - The front end's request, and any core state but idle

Every enable is also high while its unit's reset is asserted and in the
first cycle after it, because some registers take ``rst_n`` as data (the
selector's ``rel_ready`` and generation). Each unit registers the input of
its reset copy again in a free flop beside the gate, which equals the
inverted reset copy, and delays it once more for the cycle after, so the
enable never waits for the reset's buffer tree.

In the idle run (``+test=idle``, 2,400 cycles, 16 ports at S = 8, so one
gate event every 15 cycles on average) the gates were open for these shares
of the window, counted in the simulator on the RTL of commit 8ce5f17:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Gate
     - Open cycles
     - Registers and gates directly behind it
   * - Gate engine
     - 818 (34%)
     - 634 registers, 343 gates
   * - List update
     - 779 (32%)
     - 86 registers, 468 gates
   * - Transmit selector
     - 159 (7%)
     - 519 registers, 589 gates
   * - Admission, free list, register file
     - 0
     - 189, 45 and 246 registers, 43, 160 and 21 gates

Timing of the enable
~~~~~~~~~~~~~~~~~~~~

A gate high in the tree receives its clock early by the insertion delay
below it, and its enable path loses that time. In the built tree a unit
gate receives its clock about 370 ps before its registers (layout of commit
9a5b267, slow corner, extracted wires). With the gate's enable setup of about
60 ps at the slow corner, the enable path keeps 1066.6 - 32 - 370 - 60 =
604.6 ps for the flops' clock-to-output, the OR and the route to the gate.
With ideal clocks and no wires at the slow corner (the synthesized netlist of
commit 8ce5f17), the enables arrive as below, which leaves at least 122 ps
for the route from the unit to the trunk. On that routed layout the unit
gates' enables kept 89.7 ps of setup slack. No enable reads the admission
decision: E1 valid stands in for a take or a descriptor write, because the
decision arrives late in the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Gate
     - Enable arrives
     - Latest term
   * - Gate engine
     - 482 ps
     - ``init_need`` reduction
   * - List update
     - 458 ps
     - Stage request from the gate engine's port state
   * - Transmit selector
     - 454 ps
     - Release strobe
   * - Free list
     - 406 ps
     - No index held while a queue has one
   * - Admission
     - 230 ps
     - E1 valid
   * - Register file
     - 187 ps
     - Core state of the access

Reset and scan
~~~~~~~~~~~~~~

Every coarse gate is open while its unit's reset is asserted and in the
cycle after, as above. The resets are synchronous, so every register behind
a gate sees the reset's edges. Inferred gates take the reset into their
enable. The test enable of every gate is ``scan_en``, so every gate is open
in shift: the coarse and explicit gates take it in the RTL, and the scan
swap at the floorplan joins the test enables of the inferred gates, which
synthesis ties low, to ``scan_en`` (1,617 gates at commit f17e2d5).

Register writes
~~~~~~~~~~~~~~~

An AXI4-Lite access crosses to the register file as the front end's request
(``req_a``), which opens ``u_regs.u_unit_gate`` until the access ends. The
configuration registers (alpha, the port enables, S and the credit limits)
load under that gate. The register file then raises ``cfg_changed`` for one
cycle, the cycle in which the new values are first seen. It opens the gate
engine, whose ``shift_changed`` compares S with its own copy, and the
transmit selector, whose credit compares read the limits. A gate control list
access opens the gate engine through ``gcl_req`` until the acknowledge.
Admission reads alpha and the port enables only with a frame in E1, which
opens its own gate.

Power budget
~~~~~~~~~~~~

16% of the full-load standard-cell power of the second trial (17.75 mW) is
2.84 mW. The figures per register and per register served are those of the
trial (``runs/clock_gating_trial.rst``): 3,831 registers on the ungated clock
drew about 4 mW, 1.04 uW each, and the tree that served them 3.75 mW,
0.98 uW per register served. A closed gate counts as two registers at its
clock pin, and a register on ``axi_clk`` as half of one. A branch below a
coarse gate counts its registers and gates for the share of the idle window
in which its gate is open.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Share
     - Basis
     - Budget
   * - Free-running registers
     - 205 + 64 / 2 = 237 x 1.04 uW
     - 0.25 mW
   * - Gates on a clock port
     - 43 x 2 x 1.04 uW
     - 0.09 mW
   * - Always-on tree
     - 280 sinks x 0.98 uW
     - 0.27 mW
   * - Branches at gate events, registers and gate pins
     - 888 open register equivalents x 1.04 uW
     - 0.92 mW
   * - Branches at gate events, tree
     - 582 open sinks x 0.98 uW
     - 0.57 mW
   * - Timer logic and wires
     - rest
     - 0.74 mW
   * - Total
     - 16% of 17.75 mW
     - 2.84 mW

The open register equivalents are 0.34 x (634 + 2 x 343) for the gate
engine, 0.32 x (86 + 2 x 468) for the list update and 0.066 x (519 + 2 x
589) for the selector. The trial drew 1.14 mW besides its ungated registers
and tree, which held the timer logic together with the bursts of its gated
registers, so the 0.74 mW left for the timer logic is the tightest share.

A placement of commit b0ee2ea without a clock tree, read with parasitics
estimated from placement, gave 2.81 mW in the idle window against 13.09 mW
at full load, 21.5% (``runs/clock_gating_rtl.rst``). It charges every word
gate about 0.9 uW, as if it were clocked in every cycle, also in branches
that are open for 7% of the window, so the 1,671 gates drew 1.6 mW of the
2.81 mW, while a test of two chained gates in the same timer charges a gate
at that activity 0.021 uW. Whether the gates' figure holds once the tree is
built decides between these gates and fewer, wider ones. The layout's
``make idle-power`` replaces these estimates.

The clock pins of the SRAMs are balanced about 40 ps ahead of their wrapper
registers. The macros need 50 ps of hold, 55 ps with the 10% derate. With the
8 ps hold uncertainty and the 40 ps advance, a wrapper register's path to a
macro input needs only about 23 ps, which its own clock-to-output covers on
most of the 1,028 macro inputs, so no buffer chain is needed on each of them.
The advance costs 40 ps on the path into the macro and gives 40 ps to the
read.

Timing budgets
--------------

Every budget below starts from the period less the setup uncertainty,
1066.6 - 32 = 1034.6 ps for ``clk`` and 2133.2 - 32 = 2101.2 ps for ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Path
     - External
     - Inside the block
   * - ``enq_*``, ``cpl_*``, ``crd_return``, ``hold_req``, ``rst_n`` in
     - 430 ps
     - 604.6 ps to the first flop
   * - ``tod_ns`` in
     - 590 ps
     - 444.6 ps to the input register
   * - ``tx_*`` out
     - 480 ps
     - 554.6 ps from the edge flop
   * - ``free_*`` and ready outputs
     - 530 ps
     - 504.6 ps from the edge flop
   * - AXI4-Lite in and out
     - 1070 ps
     - 1031.2 ps
   * - Scan ports in ``shift``
     - 3 ns
     - 6968 ps of the 10 ns shift period
   * - SRAM read
     - internal
     - 218 ps clock to output, 240 ps with the derate, registered in the
       channel, leaving 834.6 ps with the 40 ps advance
   * - SRAM input
     - internal
     - 1034.6 - 40 - 55 = 939.6 ps from the wrapper register
   * - Admission loop
     - internal
     - 974.6 ps in revision A, which keeps 60 ps at the admit decision
   * - ``tod_ns`` to 16 timers
     - internal
     - input register, then a registered distribution stage
   * - Grant
     - internal
     - one cycle inside the east region

The port figures hold for ideal clocks. With the tree built, an input gains
the insertion delay of its capturing flop and an output loses that of its
launching flop, so the outputs are the tighter side. Placed timing at the slow
corner, with scan flops, clock gates, 5% OCV and the uncertainty, must come
within 5% of the period before the RTL is frozen. SLVT cells are held to 32%
of all cells.

Test
====

The flops are stitched after placement into 16 chains, about 1,040 flops each
at the estimated count. Shift runs at 100 MHz with both clock ports in phase
and ``scan_en`` high. The scan ports sit at the west end of the south edge.
A chain that passes from ``clk`` flops to ``axi_clk`` flops, or back, does so
through a lockup latch, because the two trees are balanced only on average.
In ``func``, ``scan_en`` is held at 0 by case analysis and the scan ports carry
no functional timing. The clock gates' test enable is tied to ``scan_en``, so
every gate is open during shift.

Late changes
============

Two changes arrive after netlist freeze as ECOs on the routed database. Each
adds or moves at most 300 instances, and the macros, pins, grid and clock tree
stay fixed. Revision A keeps room for both.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Change
     - Function
     - Room in revision A
   * - Guaranteed minimum
     - Admit a frame while its port holds fewer descriptors than a 4-bit
       minimum per port, even above the threshold, provided 32 stay free. It
       waits on the first customer's conformance run, so revision A ships
       without it.
     - PORT_CFG bits [27:24] read 0. The loop form takes the term as one OR,
       and 60 ps are kept at the admit decision.
   * - Launch-miss flag
     - A write-one-to-clear flag that records the number of the first port
       that misses a launch. A port misses a launch when a gate event of the
       port is taken while a frame released by an earlier event is still not
       granted. It belongs to revision B.
     - LAUNCH_MISS reads 0. The test uses the selector's per-port signal that
       its transmit lists, prefetch or resume state hold a descriptor, and the
       gate engine's event strobe, both of which exist in revision A.

The launch-miss rule does not compare launch times. The transmit descriptor
carries only 18 bits of launch time, 262 us, while a slot can last 2^24 ns,
16.8 ms, so a compare at the grant would take early frames for late ones
once S is above 17 (C5). The stored bits above 17 have no reader in
revision A and are removed by synthesis from the prefetch entries.
Restoring them would take 9 flops in each of the 32 entries at a depth of 1,
288 flops before any compare, against the 300 instances that the change may
add. A frame that is still waiting at the next event of its port has
missed its slot's window, whatever S is, and the test needs no new state
per frame.

.. list-table:: Tests planned for revision B
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Expected
   * - S = 20, an express frame released at the slot start with a launch
       time 200 us later, granted at once
     - No miss
   * - A preemptable frame held by ``hold_req`` across the next event of its
       port, on port 9
     - Flag set with port 9 at that event
   * - Misses on ports 3 and 12 in turn, then a write of 1 to the flag
     - Port 3 recorded until the write, then the next miss is recorded
   * - A miss in the cycle of the write that clears the flag
     - The flag stays set and records that port
   * - Frames granted before their port's next event on every port under
       the workload
     - No miss

New flops join the register file's leaf clock gate and an existing scan
chain, so that gate and one chain are left short by about 70 flops. The
launch-miss flag's registers join the gate engine's gate instead, which is
open when a miss is taken (review finding G5), and only its registered clear
joins the register file's. The
guaranteed minimum is estimated at about 270 instances (64 flops with their
write multiplexers, the read path, a 16-way selection of the minimum, the
compare and the OR), close to the 300 limit. The launch-miss flag is
estimated at about 120.

Guaranteed minimum (ECO 1)
--------------------------

The RTL, reference model and testbench changes are patches in ``eco/eco1``,
which ``make eco1`` applies to copies under ``build/eco1`` and synthesizes,
so ``make`` still builds revision A. The layout change is
``flow/eco1.tcl``, which runs on revision A's routed database and finds every
object by query and register name:

* Synthesis merges the threshold compare with the selected port's enable.
  A decision is a net in the cones of the decision's loads whose support is
  exactly the E1 port, the selected occupancy, the free count, alpha and
  the port enables, and whose loads all depend on more. Timing repair can
  copy it, and synthesis can split it into terms that one AND gate joins:
  such terms are joined ahead of that gate, and every copy takes the term.
  The selected enable is a net of those cones whose support is the E1 port
  and the enables alone and that follows the enable of every port. Their
  polarities are read from the cells' Liberty functions. Where an AO21
  drives a refusing decision, an AO32 takes its place and joins the minimum
  term, so the admission loop gains no stage.
* The 64 minimum registers are scan flops on leaves of the register file's
  clock gate, which is open during reset and in every cycle of an access.
  Each joins the leaf and chain of the register on that gate nearest to its
  port's E1 register whose leaf has taken fewer than eight new sinks, goes
  ahead of it in its chain and is placed beside it. Its scan enable comes
  from a buffer on that register's scan enable net, one buffer for each such
  net, because a leaf of the scan enable tree can drive over 200 pins.
* The write path decodes the core state, the strobe of byte 3 and the port
  select. The read path replaces the constant 0 of ``port_cfg_rd_q[27:24]``.
* The E1 port registers feed the selection through buffers of their own,
  because a trial that loaded them directly slowed the loop.
* Where the change leaves a setup miss on the extracted wires, the script
  repairs it by sizing and legalizes only the new and resized cells. A cell
  of revision A that legalization moves after a resize is put back at its
  size and place, and the next of at most three rounds leaves it alone.

Selection, compare and the reserve test use SLVT cells. On the layout of
revision A the change adds 268 cells, removes 4 and resizes 6 in place,
against the estimate of 270 and the limit of 300 added or moved.
``runs/signoff_release6.rst`` has the counts and checks, and
``runs/eco1.rst`` the first application of the change.

Launch-miss flag (ECO 2)
------------------------

The patches in ``eco/eco2`` start from ECO 1's sources, and
``eco/eco2/launch_miss.tcl`` runs on ECO 1's routed database. The flag and
port registers live in the gate engine, where every event is taken: its
clock gate is open in each cycle in which an event is taken. A write of 1 to
LAUNCH_MISS bit 4 is registered in the register file and clears the flag in
the next cycle, in which ``cfg_changed`` also opens the gate engine's clock.
A first form that kept the flag in the register file and opened that unit's
gate on a miss missed setup at the gate's enable by 158 ps. The miss of each
port is ``ev_take & port_holding``, a selection of the
lowest port follows, and the read path ORs the register into bits 4:0 of
the global read register. ``runs/eco2.rst`` has the counts and checks.

Estimates
=========

Both macro types have a typical Liberty view only. Paths that touch them
carry a 10% derate, and every figure that rests on them (SRAM read and input
budgets, hold at the macros, macro power and IR drop) is an estimate. The
size, area and insertion delay figures are estimates until the first
synthesis and clock tree.

Limits of the design
====================

* A stream of enqueues to distinct live calendar words of one bank runs at one
  enqueue per two cycles. The sixteen-way stagger with slot[3:0] = port is the
  worst case for this bank map.
* The release bound holds for an idle port without contention. A frame for the
  slot still in the pipeline, or a full segment queue, delays the release.
* The generation is a single bit, so a completion for a grant made before a
  core reset must reach the block before a second core reset ends.
* A core reset does not return the buffers of queued frames, so the buffer
  manager is reset with the block.
* Frames linked before a change of S go out when the new schedule reaches
  their word.
* A list that falls behind by more than the owed count holds, or that a step
  of the time of day passes over, goes out late at the next release of its
  word, or early after a backward step of more than 128 slots.

Status
======

The RTL was frozen at commit c1fd585, at 71,808 cells. Later commits changed
it for failing testbench runs and review findings R11, R12 and R14, as the
freeze requires: 3e6a895, 78b9e14 and 5095eca. Cases C1, C2, C3 and C6 of the
second reading of the plan changed it again in e3211b0 and 1f4b96a. The RTL
of commit 1f4b96a synthesizes at the slow corner to 75,686 cells, 16,792
flops and 18,367 um2 with the 12 macros (10,937 um2 of standard cells), with
``PREFETCH_DEPTH`` at 1. The resumed grant no longer reads the launch time
bits of the resume descriptor, which removed 288 flops. At 46% starting
utilization and aspect 1.6 that sets a core of 253.7 x 158.2 um in a die of
257.8 x 162.6 um. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit. Review finding R13 changed
the gate engine in cdcb789, after which the RTL synthesizes to 77,632 cells,
16,848 flops and 18,637 um2 with the macros, against 75,686 cells, 16,792
flops and 18,367 um2 on 57834d1 (``make synth`` on both). The layout has not
been rebuilt from it.

Figures above that name no run are planning figures. The built figures and
the runs that made them are in the run records.
