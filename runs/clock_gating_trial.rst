Idle power, second attempt, and the layout checks' parasitics
=============================================================

Idle standard-cell power must stay within 16% of full load. The first attempt
(synthesis with inferred gates whose test enables stayed tied low) never
reached a layout. The second one was laid out on the branch ``idle-power``
(commit 74e162f, RTL of commit 3e6a895), and was merged with the later RTL
and flow fixes there (commit eeb85cd); it is not part of the signed-off flow.

Method. Synthesis gives one clock gate to each enable that at least 8 bits
share, since a closed ICGx1 draws about as much clock power as two registers
and each gate needs a branch of the tree of its own: 296 inferred gates and
the 48 explicit ones put 14,341 of 18,172 registers behind a gate. The
floorplan joins every gate's test enable to ``scan_en``. The clock tree cuts
the core into 4 x 2 regions, feeds a hub in each from the pin through a
trunk of root buffers, puts the region's gates directly below the hub and
pads gated, ungated and ``axi_clk`` branches to one mean.

.. list-table:: Figures of ``make idle-power`` and ``make clock-balance``
   :header-rows: 1

   * - Layout
     - Idle share of full load
     - ``axi_clk`` minus ``clk``, slow / fast
     - Routed setup / hold
   * - 3e6a895, 48 gates
     - 83.5%
     - +5.9 / +14.8 ps
     - +33.9 / +5.2 ps
   * - 74e162f, 344 gates, hub tree
     - 50.1%
     - +1.9 / +7.4 ps
     - +30.8 / +0.7 ps
   * - 5095eca, 48 gates (signed-off flow)
     - 82.05%
     - +7.6 / +8.7 ps
     - +19.4 / +7.2 ps

Cause of the rest. In the idle window the gated branches are almost all
closed. What remains is 3,831 registers on the ungated clock, about 4 mW,
and the tree that serves them, 3.75 mW; either alone exceeds the 2.84 mW
that 16% allows. 2,048 of those registers are the bitmaps ``u_link.live``
and ``u_txsel.inflight_q``, whose bits are set and cleared one at a time, so
no enable reaches 8 bits. Meeting the target needs word enables in the RTL.

Check fault. ``scripts/read_layout.tcl`` extracted the routed layout but
never handed the parasitics to the timer, so the clock balance, idle power
and admission slack checks ran with no wires. The short ``axi_clk`` tree then
looked 22 to 43 ps later than ``clk``, which was recorded as a clock balance
miss, and the admission slack read 124.1 ps. Commit dedbf27 reads the
extraction back through a SPEF file and fails when fewer than 99% of the
drivers are annotated. With it, both trees of the signed-off flow agree
within 9 ps, and the admission slack is 47.7 ps (review finding R9, open).

Not done: sign-off slack and clocks on the gated layout, and a third attempt
at idle power, which needs the RTL change above.
