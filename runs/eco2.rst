Launch-miss flag on the routed layout
=====================================

The launch-miss flag of revision B is added to the routed layout by
``eco/eco2/launch_miss.tcl``, which ``make eco2-layout`` runs in the flow
variant ``eco2`` and finishes with the stock flow's last steps. The change is
meant to start from the routed layout of the guaranteed-minimum change. That
layout does not exist yet, so every run below starts from revision A's routed
layout of commit 439d7eb (the fifth whole sign-off run), which
``ECO2_START`` names by default. The RTL, bench, model and interface changes
are the patches in ``eco/eco2/``, which ``make eco2-src`` applies to a copy in
``build/eco2/src``. Once the guaranteed-minimum change has its own sources and
routed layout, ``ECO2_BASE_SRC``, ``ECO2_START`` and ``ECO2_START_DEF`` name
them, and ``-D start=`` gives sign-off the same start. The RTL patch applies
with offsets alone on top of that change's RTL patch.

The script finds the registers that the change reads by their synthesis names,
adds the miss logic of each port beside the gate engine and selector
registers that feed it, and places the lowest-port selection, the flag and
port registers and the read path beside the register file's read register
``u_regs.global_rd_q[4]``. The five new registers take that register's leaf
clock net (``clknet_leaf_893_clk_free9040``) and its scan enable, and are
stitched into chain 14 between ``u_regs.global_rd_q[4]`` and
``u_regs.global_rd_q[6]``. Every start cell is held during the repair, so no
start cell is resized or moved.

Cells
-----

The counts are the script's own and agree with the figures of
``signoff run signoff/cqm_revb.toml --only frozen``.

.. list-table:: Cells changed by the ECO (script of commit c39b72c)
   :header-rows: 1

   * - Kind
     - Count
     - Cells
   * - Added
     - 211
     - 132 logic cells and 5 scan flops of the change, 53 buffers that take
       the new loads off registers with under 100 ps of setup slack, 21
       buffers and sized cells from the repair of the new nets
   * - Removed
     - 0
     -
   * - Resized
     - 0
     -
   * - Moved
     - 0
     -

Fill and decap cells give way to the new cells and are placed again in the
gaps, which the frozen check does not count. The router took 389 nets again
(421 rerouted by the sign-off's count) and ended with no violation.

.. code-block:: text

   signoff run signoff/cqm_revb.toml --only frozen --out build/so_eco2_frozen
   PASS  frozen       7 of 7 items passed, 174 s
   figures: cells_added=211 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=421

Timing
------

Slack from the script, on the extracted wires of the layout before and after
the change (slow corner for setup, the flow's two corners for hold). The
touched endpoints are bits 4:0 of the global read register, whose inputs the
change ORs with the LAUNCH_MISS word, the new registers, and every path
through the 172 registers whose outputs the change reads.

.. list-table:: Slack before and after the ECO
   :header-rows: 1

   * - Endpoints
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Whole block
     - 22.8 ps
     - 22.9 ps
     - 4.6 ps
     - 4.5 ps
   * - Paths through the registers that the change reads
     - 33.9 ps
     - 23.3 ps
     - 21.7 ps
     - 25.5 ps
   * - ``u_regs.global_rd_q[4:0]``
     - 445.0 ps
     - 345.0 ps
     - 36.3 ps
     - 51.4 ps
   * - ``u_regs.miss_flag_q``, ``u_regs.miss_port_q[3:0]``
     -
     - 108.5 ps
     -
     - 30.0 ps

The sign-off timing of the changed layout
(``signoff run signoff/cqm_revb.toml --only timing --out build/so_eco2_timing``)
gave the same worst slacks as the fifth whole run on revision A:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1434 s
           pass setup/func/SS: 0.033422 ns (at least 0), u_gate.lane_port[8]$_DFF_P_/QN to u_gate.entry_start[31]$_DFFE_PP_/D
           pass hold/func/SS: 0.024105 ns (at least 0), hold_req[7] to u_txsel.hold_q[7]$_DFF_P_/D
           pass hold/func/FF: 0.003238 ns (at least 0), tod_ns[1] to u_gate.tod_in[1]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed, 1426 s
   PASS  parasitics   3 of 3 items passed, 1432 s
   PASS  corners      11 of 11 items passed, 1434 s

The same run's checks clocks, sdc, constrained and exceptions had not
reported after 93 minutes, while the single-threaded audit of the slow corner
was still listing the output ports. The run was stopped there to leave the
machine to the other checks, so these four were not judged on revision B.

What failed on the way
----------------------

The first layout placed each new cell amid the cells that drive it, so the
selection of the lowest port drifted across the die on x1 cells, and
``u_regs.miss_port_q[1]`` missed setup by 248.7 ps. The repair saw the new
nets without wires and undid its own sizing. The logic that feeds the new
registers now stands beside the register file, and the five nets that cross
to it from the selection leave on x2 cells. The port registers then met with
55.9 ps.

Hold repair with the flow's margin padded 212 endpoints of the block that
meet hold narrowly, with 116 buffers and 81 resized cells. The script now
repairs hold only when the change breaks it, which it did not.

The setup repair then resized 48 start cells, and the legalizer moved 11 of
them, so the frozen check failed on placement (11 changes, for example
``_09236_`` moved from 151.362 70.74 R0 to 151.524 70.47 MX). With every start
cell held, the repair left them alone, but the paths from
``u_txsel.g_list[1].cur_valid_q`` to ``u_txsel.cand_addr_q[23]`` missed setup
by 44.7 ps under the wire to the new logic. The 53 read registers with under
100 ps of setup slack now feed the change through a buffer placed beside
them, and the block kept 22.9 ps.

The first sign-off read of the layout stopped in Yosys, because each new net
had the name of the cell that drives it (``u_regs.eco2_address_low``). New
nets are now named ``u_regs.eco2_net_*``.

In the bench, the S = 20 case first required the grant within 8 cycles of the
event. In the ``axi_gcl`` run the frame went 16 cycles after it, which is
still a grant at once against a slot of 2^20 ns, and the case now allows 64
cycles. The first sign-off bench run still failed on that case
(``run/test=axi_gcl`` with the old message), because ``build/eco2/src`` had
not been made again after the patch changed. ``make eco2-src`` renews it
whenever a patch changes.

Checks
------

.. list-table:: Checks on the changed layout
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Equivalence of the layout's netlist (scan outputs removed, ``scan_en``
       held low) with the patched RTL
     - ``make eco2-equiv``
     - Proved equivalent
   * - The same proof on the netlist with ``u_regs.eco2_lowest_3`` turned
       from NOR2 into OR2 (``tests/cases/launch_miss_netlist_fault.sed``)
     - ``make eco2-equiv-case``
     - No proof after 759 s of search at one thread (exit 2), so the check
       fails as it must
   * - Scan shift through all 16 chains of the layout's netlist
     - ``make eco2-scan``
     - Every chain shifts. Chain 14 holds 1,054 flops, five more than the
       others of its polarity, and passes with 256 bits compared
   * - New registers on the register file's leaf clock and in its chain
     - ``make eco2-check``, and ``make eco2-check-case`` on the start layout
     - Pass with 5 registers on ``clknet_leaf_893_clk_free9040`` and chained
       from ``u_regs.global_rd_q[4]`` to ``u_regs.global_rd_q[6]``. The case
       fails with exit 1 and five missing registers
   * - Frozen ports, pins, outline, placement and clock tree
     - ``signoff run signoff/cqm_revb.toml --only frozen``
     - PASS, 7 of 7 items
   * - The command's equivalence (with the patched RTL synthesized), RTL
       match, structure and crossings
     - ``--only equiv,rtl,structure,crossings``
     - PASS on all four. The RTL match rests on 20,000 random cycles for 90
       of 51,738 compare points (next-pointer write data), as on revision A
   * - Placement, macros, grid, routing
     - ``--only placement,macros,grid,routing,antenna``
     - PASS on all four, antenna not applicable (the kit has no antenna
       rules). 87,649 cells placed, 13,162 um2, 52.08% utilization, no router
       violation
   * - DRC and LVS
     - ``--only drc,lvs``
     - PASS. The deck ran on 89 of the die's 442 windows and found no
       violation beyond the 42,390 markers of rules that stock blocks break
   * - Design description and bench (12 runs, the launch-miss cases in
       ``axi_gcl``)
     - ``--only design,bench``
     - PASS, 16 of 16 items. One enqueue and one grant per cycle in the
       workload window, as on revision A
   * - Frozen table and goals
     - ``--only frozen,goals``
     - The change's own goal passes (211 cells added or moved, at most 300).
       The four locked goals fail in this run for want of their figures,
       which come from the bench and the routing check (``die_area_um2`` =
       41,929 there, at most 41,930)

Bench
-----

The launch-miss cases form the run ``launch_miss``, which the ``axi_gcl`` run
of revision B also calls, so that the bench keeps twelve runs. Every run of
the patched bench passed in Verilator 5.046, built from ``build/eco2/src``
outside sign-off. An express frame with a launch time 200 us after its
release at S = 20 was granted 8 cycles after its event (16 in the ``axi_gcl``
run), and LAUNCH_MISS read 0 after the port's next event. Under the workload
at S = 10 on every port, 1,500 frames were granted, none within 8 cycles of
the next event of its port, and LAUNCH_MISS read 0. The ``workload`` run now
also reads the flag set after its grant pause and held resumes.

.. list-table:: Launch-miss cases
   :header-rows: 1

   * - Case
     - Result
   * - Express frame at S = 20, launch time 200 us after its release
     - No miss
   * - Preemptable frame of port 9 held by ``hold_req`` over its next event
     - 0 before the event, 0x19 after it
   * - Misses on ports 3 and 12 in turn, write of 1, next miss of port 12
     - 0x13 until the write, 0 after it, 0x1C after port 12's next event
   * - Clearing write applied 2 cycles before, in and 2 cycles after the
       cycle of a miss on port 12, with port 3 recorded
     - 0x1C, 0x1C and 0
   * - Ports 5 (event taken ahead of its release) and 10 (direct release)
       missing in one cycle
     - 0x15
   * - Workload on every port, frames granted before their next event
     - No miss
   * - Write of 0, and write of 1 without byte 0, with the flag set
     - 0x19 kept
   * - AXI4-Lite reset alone with the flag set, read taken in the first cycle
       after it
     - 0x19
   * - Core reset alone with the flag set, read taken in the first cycle the
       ready is high
     - 0

The write in the cycle of a miss rests on the bench's count of five cycles
from the acceptance of a write to its application. A probe of
``u_regs.miss_clear`` and ``u_regs.miss`` in a scratch copy of the bench, run
in the simulator and not committed, showed the clear and the miss of port 12 in the same cycles
(41,391 and 41,631 of that run), and the miss of ports 5 and 10 in one cycle
(0x0420 in cycle 42,756). The ``launch_miss`` run fails on revision A's RTL
(17 mismatches, the first ``register 0x000c after misses on ports 3 and 12
reads 0x00000000, expected 0x00000013``) and on the RTL with
``tests/cases/launch_miss_clear_wins.patch`` (2 mismatches, both for a write
applied in the cycle of the miss).

Open
----

* The change has run only on revision A's routed layout. It must run again
  on the guaranteed-minimum change's layout once that exists, with the
  sign-off start moved to it.
* The sign-off checks clocks, sdc, constrained and exceptions were stopped
  before they reported, and lock, coverage, mutants, gatesim, size, power,
  ir, rebuilt, levels, faults and record were not run on revision B. The
  locked goals were not judged in one run with the figures that they need.
  No whole run was made.
* In the simulator the scratch probe reported admission mismatches (frames
  refused beyond the horizon) before the launch-miss cases. Revision A's
  unchanged bench shows the same there (31 mismatches in
  ``release_latency``), so it is not the change's. The sign-off bench runs in
  Verilator, where every run passes.

Carry-over to the gated revision A
----------------------------------

Revision A changed after this trial: each unit now sits behind its own clock
gate, and the gate engine realigns a port that falls 128 slots behind
(seventh whole run, commit acf0df0). A dry run of the patches on the sources
of commit b736c9d applies the RTL and model patches with line offsets only,
and fails one hunk of the bench patch, whose context the shortening of the
bench's runs changed. The script has not been run on the gated layout. There,
the new registers must sit on a clock that is open in every cycle in which
they are written or set (review finding G5), so the leaf that this trial
chose has to be chosen again.
