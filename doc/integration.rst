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
     - North, east end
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
operation. A step in either direction is allowed; the block specification
says what the timers do.
