RTL changes after the freeze, the routed ECO and the scan reorder fault
======================================================================

Two testbench runs failed on the frozen RTL. In ``review_hold`` a closed
preemptable gate stopped port 10 for good: its segments filled the
selector's one-entry queue, the gate engine released a port only with both
class queues empty, and the entry that reopened the gate was applied only by
a release (review finding R11). In ``refusals`` refused frames kept the
descriptor store bank of the free index from the fetch engine for 560 cycles
(R12).

RTL fixes. Commit 3e6a895 takes a due event on time when its release has to
wait, applies its gates and counts the slot as owed; owed slots are released
in order once the selector has room. Only an admitted frame now reserves its
store bank. The first version stored a second slot start and slot number per
port, 1,110 flops and a 64-bit incrementer; commit 78b9e14 derives both from
the release pointer and the owed count. The bench then gained checks for the
owed count and for a change of S with slots owed, which found that stopping
the timer after a change of S could stop a port, and, with other seeds of
the workload, a one-cycle E1 stall on the read of an empty calendar word
(R14). Commit 5095eca lets the old schedule run on while slots are owed and
looks up the live bit of the next E1 word a cycle ahead. R13, a port whose
releases fall 127 slots behind, stays open.

.. list-table:: Synthesis at the slow corner (``make synth``)
   :header-rows: 1

   * - Commit
     - Cells
     - Flops
     - Area with macros
     - Gate engine cells and flops
   * - c1fd585 (freeze)
     - 71,808
     - 16,902
     - 17,935 um2
     - 14,740 and 2,966
   * - 3e6a895
     - 79,392
     - 18,172
     - 18,944 um2
     - 21,550 and 4,236
   * - 78b9e14
     - 74,460
     - 17,063
     - 18,222 um2
     - 17,106 and 3,127
   * - 5095eca
     - 75,261
     - 17,064
     - 18,406 um2
     -

Routed ECO. The routed layout of commit 78b9e14 came out with 7.1 ps of
setup at the slow corner and missed hold at the fast corner by 1.4 ps on two
``hold_req`` inputs, whose capture flops are clocked 29 ps after the mean
arrival that the port budgets count from; hold at global route had been
+10.0 ps. Commit b7cbee1 adds an ECO stage on the routed database
(``flow/eco.tcl``): it extracts the wires, sizes up paths below 15 ps of
setup, adds hold buffers below 4 ps with every unchanged cell frozen, drops
the wires of the nets it touched and routes them again. On that layout it
resized 9 cells, inserted 176 hold buffers and routed 373 nets again in
about 40 s, for +16.1 ps of setup and +9.6 ps of hold with the router clean.

Scan reorder fault. A whole sign-off run on that layout (stopped after its
first results) failed ``equiv``: 29 registers of the routed netlist, lane 1
of the gate control list fetch and two AXI write data bits, had next states
unequal to the synthesized netlist's, and gate-level runs released frames up
to 22 ns early. Gate-level simulation of each stage's netlist placed the
fault in the clock tree stage, and the cone of one register showed a repair
buffer on ``lane_half[5]`` now fed from another flop. The scan reorder after
the tree joined each chain's new last flop to its port at the first buffer
on the way, and on two chains that buffer also drove the flop's logic loads.
Commit 9aacecb joins the chain only through buffers that serve the port
alone. The earlier layouts had passed ``equiv`` and gate-level simulation
because no repair buffer happened to sit there.

.. list-table:: Layout figures (stage reports, extracted where routed)
   :header-rows: 1

   * - Layout
     - Setup WNS, slow
     - Hold WNS, fast
     - Overflow
     - Router DRC
   * - 3e6a895, global route
     - +19.0 ps
     - +5.4 ps
     - 2
     -
   * - 3e6a895, routed
     - +33.9 ps
     - +5.2 ps
     -
     - 0
   * - 78b9e14, global route
     - +10.7 ps
     - +10.0 ps
     - 3
     -
   * - 78b9e14, routed
     - +7.1 ps
     - -1.4 ps (TNS -2.0 ps)
     -
     - 0
   * - b7cbee1, after the ECO
     - +16.1 ps
     - +9.6 ps
     -
     - 0
   * - 5095eca, global route
     - +11.1 ps
     - +5.1 ps
     - 0
     -
   * - 5095eca, routed (ECO found nothing to repair)
     - +19.4 ps
     - +7.2 ps
     -
     - 0

The worst setup path runs from a port's fetched flag through the fetch
engine's round-robin bank pick to the candidate address register. It moved
between +7 and +34 ps from one placement to the next without an RTL change
on that path.

Not checked here: the project's own idle power and clock balance checks,
which ``signoff_full2.rst`` gives for the signed-off layout.
