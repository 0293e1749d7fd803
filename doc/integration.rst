Integration notes
=================

The calendar queue manager is delivered as a hard block, ``cqm``, with a GDS, a
LEF abstract, Liberty timing views for the slow, typical and fast corners, a
netlist, parasitics and the constraints of its two modes. This page tells you
what the chip around it must provide. The ports, fields, registers and cycle
rules are in the interface specification; the design and its budgets are in
the block specification.

Clocks
------

``clk`` runs at 937.5 MHz, twelve fifths of the 390.625 MHz 25GBASE-R MAC
clock. ``axi_clk`` must be ``clk`` divided by two outside the block, with its
rising edges on every other rising edge of ``clk``. The block times every path
between the two clocks in one ``clk`` period, so the two must arrive at the
block's clock pins with the same insertion delay that the views assume. There
is no synchronizer inside the block and none is needed, because the clocks are
related.

In scan shift both clock pins run at 100 MHz, in phase.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous and active low, each in its own
clock domain. At power-up hold both low together for at least 8 cycles of
``clk`` with both clocks running: only that clears the credit counters and the
generation bit, which each reset alone keeps. Each reset can then be asserted
alone at any time; the interface specification says what each one does to
transfers in flight.

Ports and budgets
-----------------

Every port is registered in the first flop inside the block, and every output
is driven straight from a flop. Each input is timed with a BUFx2 driver and
each output with a 5 fF load. The external delays that the views assume are
the block specification's port budgets, counted from the mean clock arrival at
the block's registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - Enqueue, completion, credits, preemption hold, ``rst_n``
     - West (enqueue, completion), east (credits, hold), south (reset)
     - 430 ps in, 530 ps out
   * - Time of day
     - North, middle
     - 590 ps in
   * - Transmit
     - East
     - 480 ps out
   * - Buffer free
     - North, west end
     - 530 ps out
   * - AXI4-Lite and ``axi_rst_n``
     - North, east end (AXI4-Lite), south (``axi_rst_n``)
     - 1,070 ps in and out, on ``axi_clk``
   * - Scan
     - South, west end
     - 3 ns in and out in shift

Power
-----

The block's supplies are the VDD and VSS straps on M7, which are its supply
pins. No layer above M7 is used inside the block, so the chip's grid can run
M8 and M9 over it and join the M7 straps with vias. The specification's static
drop limit is 2% of the supply for each rail in total. The block's own share of
that drop, measured at its M7 pins, is in the run records; the chip's grid
must stay within the rest.

The block gates its own clock. Each unit sits behind a clock gate directly
below the root of the ``clk`` tree, and 270 registers run on the free clock,
so the block draws much less with links up and no frames than under load.
The figures of the last whole run are in the README and in the run records.
They are estimates in one respect: the SRAM macros have only typical-corner
views, so their power (about 62 mW of the about 70 mW in the workload window at
the typical corner) and their timing at the slow and fast corners come from
those views with a derate, not from characterized corners.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en``
high. The data inverts at every flop, because the kit's scan flop has only an
inverted output; the shift test applies the chain's parity. A chain that
passes from ``clk`` to ``axi_clk`` does so through a lockup latch. Hold
``scan_en`` low in functional mode; the clock gates take it as their test
enable.

Software start-up
-----------------

The gate control list is an SRAM and holds no defined value after power-up.
Write all 64 entries of a port before you enable it. An entry's offset can
reach 2^24 ns, so an entry read before it was written can leave the port's
timer waiting for up to 16.8 ms; writing the slot width of the port again
after its list is written does not shorten that wait, but a forward step of
``tod_ns`` does, since the passed events then fire at once.

Set the credit limit of each port to the depth of the MAC's descriptor queue
for that port, at most 15.

``tod_ns`` must advance by 1 or 2 ns in every ``clk`` cycle in normal
operation. A step in either direction is allowed. A port whose time of day
steps by 128 slots or more, or whose releases fall 128 slots behind its
events, moves its base time by whole multiples of 128 slots and keeps every
admitted frame; the interface specification, section Falling behind and time
steps, gives the outcome of each case.

Revisions
---------

Two revisions are delivered, each with its own views (``make views`` builds
both: ``build/cqm/views`` for revision A and ``build/eco2/views`` for
revision B). Revision B is revision A with two changes made as ECOs on the
routed database, the guaranteed minimum (ECO 1) and then the launch-miss flag
(ECO 2). Neither moves a macro, pin, power strap or clock tree buffer, so
both revisions have the same outline (254.6 x 160.6 um), pins and pin order,
clocks, port budgets and supply pins; the sections above hold for both.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision A
     - Revision B
   * - PORT_CFG(p) bits 27:24
     - Reserved, read 0
     - Guaranteed minimum of port p, reset 0: a frame is admitted above the
       threshold while the port holds fewer descriptors than this and more
       than 32 are free, so that at least 32 stay free after it
   * - LAUNCH_MISS (0x000C)
     - Read-only 0
     - Bit 4 is set by the first launch miss and cleared by writing 1 to it
       with byte 0 strobed; bits 3:0 hold that miss's port, the lowest
       number when several ports miss in one cycle. The clear takes effect in
       the cycle after the core applies the write; a miss in that cycle sets
       the flag again. A core reset clears it, an AXI4-Lite reset alone
       leaves it.

Software written for revision A runs on revision B unchanged: a minimum of 0,
the reset value, admits nothing more, and LAUNCH_MISS only gains bits.

The release run (``runs/signoff_release2.rst``) gives these figures for the two
revisions. Power is at the typical corner in the bench's workload window; the
idle figure is the project's own check, standard-cell power with links up and
no frames against full load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow corner / hold slack, fast corner
     - +31.3 ps / +8.4 ps
     - +29.7 ps / +8.1 ps
   * - Power in the workload window, of it the SRAM macros
     - 69.8 mW (62.4 mW)
     - 69.8 mW (62.4 mW)
   * - Idle standard-cell power against full load (target at most 16%)
     - 17.16%, missed
     - 17.17%, missed
   * - Block's own static IR drop, worst rail
     - 0.62% (4.36 mV)
     - 0.62% (4.36 mV)
   * - ``axi_clk`` insertion less ``clk``'s, slow / fast corner
     - -7.6 / +4.7 ps
     - -7.9 / +4.6 ps
   * - Standard cells placed
     - 86,237
     - 86,701

Each revision's sign-off left the same items as estimates: both SRAM macros
have a typical Liberty view only, so paths that touch them carry a 10%
derate at the slow and fast corners, and their power (about 62 mW of the
workload window's total), hold at their pins and their share of the IR drop
come from that view, not from characterized corners. Activity for power
comes from a run without cell delays, so glitch power is left out. Neither
revision is signed off: idle power misses its target on both (the rest is
clock tree buffers that run on every edge).
