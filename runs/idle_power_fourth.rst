Idle power, fourth attempt: the trees that run in idle on the relaid layouts
============================================================================

The layouts were laid out anew when the inferred clock gates were named
after their first register (2d9dd6f) and the clock gates of port registers
were set at the mean place of their registers (692466a). Since then
``make idle-power`` gives 17.53% on revision A, 17.52% on ECO 1 and 17.55%
on revision B (fourth and fifth release runs), against 17.16%, 17.15% and
17.17% listed for the miss before and 17.09%, 17.09% and 17.11% in the third
release run. This record traces the rise and the change of flow that takes
the idle figure below those of the third release run.

All runs below are on this session's machine (15 cores, 47 GB), with
signoff 1.6d and the tools listed in ``tools/README.rst``. Layouts were
built with ``make finish`` or ``make signoff-inputs`` and measured with
``make idle-power CHECK_THREADS=4`` (extracted wires, typical corner).

Before
------

Revision A was built from a clone at each commit (``build/`` empty, so
synthesis, floorplan and placement ran too):

.. list-table::
   :header-rows: 1

   * - Layout of revision A
     - Threads
     - Idle, mW
     - Full load, mW
     - Share
   * - 5860908 (third release run's RTL and flow)
     - 6
     - 2.900
     - 16.969
     - 17.09%
   * - a62c242 (fifth release run)
     - 8
     - 2.883
     - 16.447
     - 17.53%

Both reproduce the release runs' figures. The activity is the same in both:
14,301 registers clocked and 1,370 gates open in the workload window, 5,976
registers and 572 gates in the idle window.

Cause
-----

The renamed netlist places differently. Of the 16,894 registers that both
placements hold, 12 sit where they sat before; the rest moved 47.8 um on
average (median 19.0 um), between the ``3_place`` DEFs of 5860908 and
a62c242. The clock trees follow the placement.

A one-off probe, not kept in the tree, annotated both layouts with the same
activity as ``make idle-power`` and split the tree buffers' power by the
clock gate above each buffer. In the workload window the trees drew 7.210 mW
on 5860908 and 6.834 mW on a62c242 (-0.377 mW). Most of the fall lies in
trees that are gated in idle: the transmit selector's unit and word trees
-0.254 mW (its word trees' wire fell from 22,342 to 20,426 um of
half-perimeter, and their pad buffers from 1,623 to 1,345), admission's
-0.088 mW, the descriptor stores' -0.043 mW. Cells other than the clock
tree, gates and registers fell by 0.111 mW. In the idle window the trees
that run were as costly as before or a little more: the ungated branch
261 to 271 uW, the gate engine's unit tree 528 to 537 uW, its word gates'
pad buffers 27 to 37 uW (661 to 846 pads), the list update's unit tree 471
to 467 uW. So the idle figure did not rise; the full-load figure fell by
3% with the new placement, and the share rose with it. The layout of
b0bd19a, which has the new names but not the gate placement, was not built
here, so the two changes' parts were not told apart.

Where idle power goes on a62c242's layout (idle window, uW):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle
   * - Gate engine's unit tree (below ``u_gate.u_unit_gate``, above its word gates)
     - 97
     - 537
   * - List update's unit tree
     - 89
     - 467
   * - Ungated branch (``clk_free``)
     - 37
     - 271
   * - ``axi_clk`` tree with its branch and pads
     - 21
     - 97
   * - Gate engine's and list update's word trees and pads
     - 2,233
     - 106
   * - Transmit selector's trees (unit gate open in 160 of 2,400 edges)
     - 2,383
     - 114

The gate engine's and the list update's unit gates are open about half the
idle window, and their trees drive 345 and 468 word gates, each with a
clock pin of 2.19 fF (a register's is 0.47 fF). Their leaves that drive
word gates were BUFx8 (7.8 uW each, 1.9 uW of it inside the cell), those
that drive registers BUFx4. The flow sized these trees down to a slew of
48 ps at the slow corner from BUFx4 up, which left the routed layout's
clock pins at 32.1 ps at the typical corner, against the sign-off limit of
60 ps. The ``axi_clk`` tree, which runs in every window at half the rate,
was not sized at all.

Attempts
--------

Each row below starts from a62c242's placement and rebuilds the clock tree,
routing, the routed repair and GDS at 8 threads (E3 at 6), then runs
``make idle-power``. Pads are the tree step's pad buffers (FLW-0952), the
aim is the mean insertion they pad to at the slow corner with placement
wires, and slack is the routed repair's own (``5_4_eco.log``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Idle / full, mW
     - Share
     - Running tree in idle, mW
     - Pads, aim
     - Setup / hold
   * - a62c242
     - none
     - 2.883 / 16.447
     - 17.53%
     - 1.408
     - 4,016, 451.8 ps
     - +16.0 / +7.1 ps
   * - E1b
     - BUFx2 and BUFx3 allowed in the trees that run in idle, slew 48 ps
     - 2.882 / 16.492
     - 17.48%
     - 1.387
     - 4,018, 451.8 ps
     - +21.2 / +10.3 ps
   * - E1a
     - as E1b, slew 56 ps
     - 2.863 / 16.400
     - 17.46%
     - 1.355
     - 3,526, 455.5 ps
     - +38.7 / +6.2 ps
   * - E3
     - trees that run in idle built in a tree builder run of their own, clusters of 30 sinks within 80 um
     - 4.615 / 19.907
     - 23.18%
     - 2.607
     - 4,137, 466.8 ps
     - +26.8 / +7.6 ps
   * - E4a
     - as E1a, and the tree builder's double-spacing rule on those trees' leaf nets
     - 2.863 / 16.404
     - 17.45%
     - 1.351
     - 3,526, 455.5 ps
     - +37.7 / +9.0 ps
   * - E4b
     - as E4a with RVT buffers
     - 2.871 / 16.491
     - 17.41%
     - 1.384
     - 3,602, 506.9 ps
     - +19.7 / +13.8 ps
   * - E5a
     - as E4a, the ``axi_clk`` tree sized too, slew 64 ps
     - 2.812 / 16.358
     - 17.19%
     - 1.318
     - 3,801, 455.5 ps
     - +24.8 / +9.9 ps
   * - E5b
     - as E5a, slew 72 ps
     - 2.797 / 16.405
     - 17.05%
     - 1.291
     - 4,218, 505.1 ps
     - +31.0 / +7.0 ps

E3's separate tree builder run gave the trees that run in idle 361 buffers
in place of 208 and doubled their power, so it was dropped. The spacing
rule took 4 uW off (E1a to E4a): the leaf nets of those trees carry about
150 fF of coupling against over 1.5 pF of pins. RVT buffers made the trees
slower without making them cheaper. The ``axi_clk`` tree and the wider slew
gave the rest. At 72 ps the trees that run in idle became the latest top
branches, so every other group was padded about 50 ps later (4,218 pads);
the full-load figure stays at a62c242's all the same, since the gated
trees' pads are cheap against the running trees' buffers.

E5b's settings went into ``flow/config.mk`` and ``flow/cts.tcl`` at
bdb7733, and ``make signoff-inputs THREADS=8`` at that commit gave a layout
of revision A identical to E5b's (same ``final.def`` checksum).

Global routing of E5b's layout leaves 8 tracks on 7 gcell edges above the
adjusted capacity, all with free tracks (2 tracks on 2 edges on 5860908's
layout), and detailed routing ends with no violation.

On E5b's routed layout every register and clock gate clock pin is under
48.3 ps at the typical corner (worst ``u_link.clockgate_stage_word_472/CLK``;
the macros' clock pins, which their own buffers drive, are not counted, as
before). ``make clock-balance`` gives a ``clk`` mean insertion of 444.7 ps
at the slow corner (402.2 ps on E5a), the ``clk`` port registers at most
40.5 ps from the clock's mean (31.4 ps at the fast corner), ``axi_clk``
-4.8 ps (slow) and +0.3 ps (fast) from ``clk``, and the gates' enables at
least 86.1 ps of setup slack.

After
-----

The sixth release run (``signoff_release6.rst``) measured all three
configurations at bdb7733 with ``make own-checks-a``, ``own-checks-eco1``
and ``own-checks-b``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before (fifth release run)
     - After (sixth release run)
   * - Revision A
     - 17.53%
     - 17.05% (idle 2.797 mW, full load 16.405 mW)
   * - ECO 1
     - 17.52%
     - 17.05%
   * - Revision B
     - 17.55%
     - 17.07%

Open
----

* The 16% target is still missed, by about one point. What runs in idle is
  now mostly the clock pins of the gate engine's and the list update's
  345 and 468 word gates and of the registers on the ungated branch, whose
  unit gates every gate event of the idle schedule opens for 7 to 8 cycles.
  Smaller buffers cannot take off the pins' charge.
* The ``clk`` insertion rose: the tree step's aim from 451.8 to 505.1 ps
  (slow corner, placement wires), and the routed mean from 402.2 ps on E5a
  to 444.7 ps on E5b, since the smaller running trees are slower and every
  other group is padded to them. a62c242's routed mean was not measured
  here.
* The share moved by 0.4 points with a placement that only new instance
  names caused, so the figure has little margin against a layout redone
  for any other reason.
