Clock tree with the gates below the root, routed to GDS
=======================================================

Commit 170bf48 rebuilt the clock tree and took the 71,808-cell netlist of
commit c1fd585 through detailed route and GDS in 3 min 50 s at 8 threads.

Cause and fix. The stock tree builder buries the clock gates among the
buffers it balances. The root of ``clk`` now drives one buffer that feeds all
48 clock gates and one head buffer for the ungated registers. A tree is built
only below that head, below each gate and on ``axi_clk``, and each gated tree
and ``axi_clk`` is then padded to the ungated mean with buffers after the
gate, so a closed gate still stops them. Each SRAM clock pin gets its own
buffer, two levels above the leaf of its input registers, sized for a 40 ps
lead. The scan chains are reordered after the tree so that neighbours share
a leaf, which took leaf changes along the chains from 10,952 to 1,987 and the
scan-input hold misses from 1,589 to 117. Clock buffers are LVT, which cut the
insertion by about a quarter.

.. list-table:: Before and after (extracted where routed)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Depth of the clock gates
     - 4 of 6 to 7 levels
     - 1
   * - ``clk`` insertion
     - 300 to 470 ps
     - 336 to 371 ps, mean 349.7
   * - ``axi_clk`` mean insertion
     -
     - 352.2 ps
   * - Skew
     - 170 to 210 ps
     - 29.9 ps (sign-off ``clock_skew``), 13.2 ps at port registers
   * - Hold buffers, tree and global route
     - 4,804 and 1,496
     - 1,364 and 1,483
   * - SRAM clock lead on their input registers
     -
     - 33 to 39 ps

Stage reports (``make report-<stage>``, run of 01:40 to 01:45):

.. code-block:: text

   Stage 5_route   Parasitics: extracted, read for each corner
   corner   check    WNS (ps)     TNS (ps)
   slow     setup        33.9          0.0
   slow     hold         38.6          0.0
   fast     setup       272.7          0.0
   fast     hold          9.5          0.0
   Standard cells 83378 (buffers 7202, SLVT 0.8%), area 12766.3 um2
   Core 39271.5 um2, utilization 52.2% (cells, taps and macros)
   Global route overflow (H / V / total): 2 /  0 /  2
   Router violations at the end: 0

At placement the same netlist read -4.2 ps of setup at the slow corner with
ideal clocks (``make report-place``), within the 53 ps that the plan allows
before RTL freeze.

A mirrored ``fakeregfile_128x64`` left the router 58 to 660 spacing errors at
its pins: its M4 obstruction stops 0.1 um short of the pin edge. Track
offsets, a keep-out and router options did not clear them, so both register
files now stand R0 and the pair no longer faces. Global route ends with two
gcell edges one track over their derated capacity; detailed route is clean.
A lower M2 reserve left one edge over and a placement density of 0.46 made it
seven, so the settings were kept and the overflow stays listed.

A first sign-off run on this layout failed electrical ``port_buffers``: repair
at the clock tree had folded 20 ``axi_wdata`` input buffers into logic. The
404 port buffers are now marked do-not-touch before repair. The second run
(``--only slack,electrical,clocks,placement,routing,grid``, 50.7 min, the
clocks check alone 3,039 s) passed all six:

.. code-block:: text

   PASS  placement, grid, routing, slack, clocks, electrical
   setup_slack_func_SS_ns 0.039242   hold_slack_func_FF_ns 0.008984
   clock_skew_ns 0.029862            port_skew_ns 0.013164
   clock_slew_ps 26.85               utilisation_pct 52.23
   router_violations 0               wire_length_um 715229
