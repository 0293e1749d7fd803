Idle power, third attempt: unit clock gates in the RTL
======================================================

The second attempt (``clock_gating_trial.rst``) left 3,831 registers on the
ungated clock, 2,048 of them in the live and in-flight bitmaps, whose bits are
set and cleared one at a time. Commits b0ee2ea and 8ce5f17 give each unit a
coarse gate (``u_unit_gate``) that opens only while a valid, strobe, request
or memory access can change one of its registers, and write the live,
in-flight and free bitmaps as 16-bit words with word enables. The memory
wrappers run on the clock of the unit that drives them. Synthesis infers word
gates below the coarse gates for every enable of 8 bits or more (commits
bc4f878 and 5cdfc07), and the scan swap joins the inferred gates' test enables
to ``scan_en`` (f17e2d5). The plan is in the specification, section Clock
gating.

Synthesis
---------

Figures from ``make synth`` (slow corner, estimate of the layout):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - On a clock port
     - Clock gates
     - Standard-cell area
     - Estimate
   * - 8fbfece, before
     - 75,674
     - 16,792
     - 14,120
     - 48
     - 10,937.2 um2
     - met, +8 ps
   * - b0ee2ea
     - 67,393
     - 16,799
     - 262
     - 1,671
     - 10,316.3 um2
     - met, 0 ps
   * - 8ce5f17
     - 67,708
     - 16,806
     - 269
     - 1,667
     - 10,364.5 um2
     - met, +3 ps

The standard-cell area falls by 5.2%, because inferred gates replace the
enable multiplexers, so the 46% starting utilization of the current outline
holds. Commit 8ce5f17 adds a reset copy and tail beside each gate, which
takes the enables off the reset's buffer tree. The registers on a clock port
by unit are in the specification.

With ideal clocks and no wires, the coarse gates' enables arrive at 187 ps
(register file) to 482 ps (gate engine) at the slow corner, against 669.6 ps
for a gate that takes its clock 305 ps early.

A trial with ``-max_bits 32`` beside ``-min_bits 8`` gave 656 gates and
10,081 um2, but the synthesis estimate missed the clock by 35 ps at the
``free_data`` outputs, whose registers then sit behind a wider gate; with
``-max_bits 16`` it missed by 16 ps at ``free_valid``. Neither was kept.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - Sign-off bench (``--only bench``, Verilator)
     - b0ee2ea, 8ce5f17
     - PASS, 16 of 16 items, on both; every figure equals that of the fifth whole
       run (enqueue and transmit 1.0 per cycle, release latency 7 cycles,
       enqueue rates 1.0, 0.9944 and 0.5133, close event 6 and 22 cycles)
   * - The 12 bench runs in the project's simulator
     - b0ee2ea, 8ce5f17
     - Logs equal, line for line, to those of 8fbfece. ``review_schedules``
       fails in this simulator on both (BENCH FAULT, port 5 passed the
       planned first owed slot), as it did before; the sign-off bench passes
       it.
   * - Bench runs on the synthesized netlist, in the project's simulator
     - b0ee2ea
     - ``release_latency``, ``idle`` and ``workload`` pass with the same
       figures
   * - ``make xcheck``
     - b0ee2ea, 8ce5f17
     - XCHECK PASS from all three SRAM starts
   * - ``make xcheck-synth``
     - b0ee2ea
     - XCHECK PASS
   * - ``make equiv``
     - b0ee2ea, 8ce5f17
     - EQUIVALENT (exit 0), clock glitches not checked
   * - Floorplan
     - b0ee2ea
     - 16,799 flops swapped, the test enables of 1,617 gates joined to
       ``scan_en``
   * - The continuous integration's layout steps: ``make place``,
       ``make equiv-place``, ``make check-floorplan``, ``signoff run
       --early`` on the placed DEF
     - 8ce5f17
     - ``check_place`` PASS; EQUIVALENT with ``scan_en`` held at 0;
       check_floorplan PASS (16 chains of 1,050 to 1,051 flops, every one of
       16,806 scan flops on a chain); early run PASS (lock, placement,
       exceptions, constrained, sdc; 72,672 timed endpoints)
   * - Sign-off ``--only design,coverage,mutants``
     - 8ce5f17
     - PASS; 5 uncovered points and 6 surviving mutants, none of them in the
       gating logic; mutants caught 90% of all and 85% of control (27 of 30
       and 17 of 20, as on commit 46bc661)

Idle power
----------

In the idle run the gates were open for these shares of the 2,400-cycle
window: gate engine 34%, list update 32%, transmit selector 7%, admission,
free list and register file never.

The placement of b0ee2ea passed ``check_place``, and the clock tree stopped::

    [ERROR FLW-0951] The clock above g_calendar\[0\].u_calendar.u_ram's input registers comes from no buffer.

The tree script clocks each macro from two levels above the leaf of its input
registers, and those registers now sit behind a unit gate and a word gate.
The tree has to be built for the new gates, so no routed figure exists yet.
``make idle-power`` on the placed layout, without a tree and with parasitics
estimated from placement, gave::

    power_ratio: workload registers 4.374 mW, logic and clock tree 8.712 mW, macros 4.020 mW, standard cells 13.086 mW
    power_ratio: idle     registers 0.995 mW, logic and clock tree 1.816 mW, macros 3.949 mW, standard cells 2.811 mW
    FIGURE idle_power_ratio_pct 21.48

That is 21.48% against 16%, an estimate that leaves out the tree on both
sides. Summed by instance, the idle figure holds 1.6 mW in the 1,671 gates,
0.52 mW in the gate engine's registers and 0.29 mW in the selector's. Each
word gate is charged about 0.9 uW, as much as a gate on the free clock, also
in the selector's branch, whose gated net toggles 318 times in the window
against 4,801 for ``clk``. The annotation reaches those pins (469 pins
unannotated, all of them ports). A netlist of two chained gates, annotated
the same way in the same timer, charges the lower gate 0.021 uW at that
activity and the upper one 0.48 uW at the full clock, so the 0.9 uW per
word gate in the full design is not explained and probably overstates the
idle figure by up to 1.4 mW. This has to be settled on the layout with its
tree.

Not done: the clock tree, routing, ``make idle-power`` on a routed layout,
the scan shift and the sign-off slack with the new gates.
