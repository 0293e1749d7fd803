ECO 2: launch-miss flag on the routed layout
============================================

The fourth release run (``signoff_release4.rst``) applies the change again
on ECO 1's layout of that run, where a miss is dated by ``ev_take``. This record
is of its first application, when it was dated by ``ev_go`` and
``rel_go & rel_direct``.

Revision B's second change adds the write-one-to-clear flag that records the
first port that misses a launch: a gate event of the port taken while a frame
released by an earlier event is still not granted. ``make eco2-src`` applies
the patches in ``eco/eco2`` to a copy of ECO 1's sources in
``build/eco2/src``, and ``make eco2-layout`` runs ``eco/eco2/launch_miss.tcl``
in the flow variant ``eco2`` on ECO 1's routed database and finishes it with
the stock flow's last steps. The figures below are from the release run's
build of revision B (commit d307e5c, with the read buffers; the release run
itself at 47abf46 had the form without them), from
``build/eco2/layout/layout.log``, and from the DEFs of ECO 1 and ECO 2.

Where the flag lives
--------------------

Each unit of revision A sits behind its own clock gate, so the flag must sit
on a clock that is open in every cycle in which it is set or cleared (review
finding G5).

* The flag and its port live in the gate engine, where every event is
  taken. The engine's clock gate is open in each cycle in which ``rel_go`` or
  ``ev_go`` is set, which is when an event is taken.
* A write of 1 to LAUNCH_MISS bit 4 is registered in the register file
  (``u_regs.miss_clear_q``) and clears the flag in the next cycle. That
  cycle is the one in which ``cfg_changed`` is high, which is a term of the
  gate engine's enable, so the engine's clock is open then too. A miss in
  that cycle sets the flag again.
* The miss of port p is ``(ev_go[p] | rel_go[p] & rel_direct[p]) &
  port_holding[p]``, where ``port_holding`` is the transmit selector's
  existing state: its two lists' current, queued and issued descriptors and
  its resume state. The lowest missing port is selected in groups of four.
* The read path ORs the flag and port into bits 4:0 of the global read
  register in the decode cycle, with the word decoded from the latched
  address.

The five flag and port registers join the leaf of ``u_gate.ev_go[0]`` on the
gate engine's clock gate (``clknet_leaf_5_clk_branch7853``) and go ahead of it
in its chain; the clear register joins the leaf of ``u_regs.core_state[0]`` on
the register file's gate (``clknet_leaf_10_clk_branch7857``) the same way.
``make eco2-check`` holds each new register to a leaf of its unit's gate,
with no other gate between, and to its chain. The miss and flag logic uses
SLVT cells; every start cell is held during the repair, so none is resized
or moved.

Instance counts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Cells
   * - Added
     - 211
     - 6 scan flops; 135 cells of the miss, the lowest-port selection, the
       flag and port logic, the clear and the read path; 5 buffers that drive
       the read wires of the gate engine's new registers; 63 buffers that take
       the new loads off registers with under 100 ps of setup slack; 2 or 3
       cells of the repair of the new nets
   * - Removed
     - 0
     -
   * - Resized
     - 0
     -
   * - Moved
     - 0
     -
   * - Nets routed again
     - 393
     -

Added and moved together are 211 against the limit of 300; the
specification's estimate was about 120, before the buffers on tight
registers, which the first trial showed were needed.

Timing
------

The script's own extraction, before and after the change (setup at the slow
corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Whole design
     - 13.7 ps
     - 15.5 ps
     - 9.0 ps
     - 9.0 ps
   * - Paths through the registers that the change reads
     - 37.2 ps
     - 29.1 ps
     - 21.7 ps
     - 25.7 ps
   * - LAUNCH_MISS read bits (``u_regs.global_rd_q[4:0]``)
     - 435.6 ps
     - 401.5 ps
     - 31.8 ps
     - 47.2 ps
   * - New registers
     -
     - 178.2 ps
     -
     - 30.7 ps

Revision B's configuration, run again at d307e5c after the release run
(``runs/signoff_release.rst``): 27 passed, none failed; not ended when this was written: mutants, goals, record. Setup at the slow corner
+29.7 ps, hold at the fast corner +8.1 ps, static IR drop 0.62%, and
``frozen`` passes with the six new registers as the only clock tree changes.

Bench
-----

The launch-miss cases run in the ``axi_gcl`` run of revision B's bench (and in
a ``+test=launch_miss`` run of their own): every test of the specification's
table for revision B (S = 20 with a launch time 200 us after release and no
miss; port 9 held by ``hold_req`` across its next event, recorded; misses on
ports 3 and 12 in turn, port 3 kept until a clear; a miss in the cycle of the
clear, which stays recorded; frames granted before the next event on every
port under the workload, no miss), and these as well: ports 5 and 10 missing
in one cycle, with port 5 recorded as the interface states; each reset alone
with the flag set and a read offered so that it is taken in the first cycle
after the reset ends (the core reset clears the flag, the AXI4-Lite reset
leaves it); a write of 0, and a write of 1 without byte 0, which leave the
flag set. The port 9 case takes its miss after AXI4-Lite has been idle for
some 200 cycles, which is review finding G5's case. In the clear-timing case
the clear met port 12's event two cycles before, in the same cycle and two
cycles after, and the flag read port 12, port 12 and 0.

What failed on the way
----------------------

* The first form on the gated revision A kept the flag in the register file
  and ORed the miss into that unit's clock gate enable. The gate sits near
  the root of the tree, so its enable has some 390 ps less than a leaf
  register's input, and the path from the selector's registers through the
  miss logic missed by 158.4 ps. The flag moved to the gate engine.
* With the clear one cycle later, the bench's clear-timing case could not
  meet port 12's event in its cycle: AXI4-Lite writes are taken on every
  second core cycle and the event's cycle kept its parity. Port 12's event
  moved from 140 to 141 ns into its slot, and the case now meets it.
* The register check failed twice on a correct layout: it wanted the scan
  input straight from a flop, where hold repair had put buffers, and it
  compared a scan enable pin with a net. Both are fixed; the case on the
  start layout still fails with six missing registers.
* The release run's sign-off of revision B failed ``electrical``: the slew
  at the far ends of the read wires of ``u_gate.miss_port_q[0]`` and of the
  flag was 0.332 and 0.326 ns at the slow corner, against Liberty's 0.32 ns,
  since an X1 scan flop drove some 80 um of wire. A BUFx4 beside each of the
  five registers now drives that wire (commit d307e5c); the flow's
  extraction then reads 93 to 214 ps there.
* The project's equivalence check (``make eco2-equiv``) gave no answer (exit
  2, no relation found between the registers) in every attempt: 900 s at 4
  threads, 2,400 s at 8, with both resets named (1,500 s), with the resets
  named and unset registers chosen after reset (3,000 s at 6 threads),
  against the patched RTL's synthesized netlist in the same mode (1,500 s),
  and register by register against that netlist, where the lockup latch of
  chain 15 and the clock gates that the tree builder merged have no partner.
  The release run's own checks made a sixth attempt at 900 s with the same
  outcome, and the second release run's a seventh (900 s, one thread). The sign-off command's ``equiv`` passes on the same netlist, and
  the same project check proves ECO 1's netlist. The case netlist with one
  inverted gate (``make eco2-equiv-case``) also gives no answer, so that
  case shows nothing while the check cannot prove the good netlist.
  The cause was the change's own register name: the script added all six
  new registers with the suffix of an enabled flop with synchronous reset,
  but the clear register loads in every cycle of its clock, and synthesis
  names it ``u_regs.miss_clear_q$_SDFF_PP0_``. The check pairs registers by
  the whole name, so that register had no partner. With the name corrected
  (commit 906fd9f) the check proved revision B's netlist in about a minute,
  and in 64 s at 2 threads in the fifth release run's own checks
  (``runs/signoff_release5.rst``). The inverted-gate case still ends with
  no answer (781 s), not with a difference.
* Since that check was seen to fail, an equivalence check with the open
  tools stands in for it (``make eco2-seq-equiv``, ``scripts/seq_equiv.sh``).
  It builds one model of each side, turns clock gates into register enables,
  steps on the core clock with ``axi_clk`` as a free enable (the real clock,
  half the rate and aligned, is one of the patterns covered), compares the
  SRAMs at their pins at each of their clock edges, pairs every register bit
  by name and proves each pair's next state and every output equal. A
  register without a partner, a time-out or an unread answer is a failure.
  On revision B's netlist it paired 17,974 register bits and proved them
  equivalent in 852 s (about 0.5 GB) after 6 minutes of model building. On
  the case netlist with one inverted port-selection gate it found the
  difference at ``u_gate.miss_port_q[3]`` in 94 s (``make
  eco2-seq-equiv-case``). On ECO 1's netlist, which the team's check
  proves, it paired 17,968 register bits and proved them equivalent in
  825 s (``make eco1-seq-equiv``). These figures are from the corrected form of the check: the first committed form's structural assertions matched nothing and its AXI4-Lite enable map was never applied, so its results (804 s, 88 s, 741 s) do not count. The check proves equality from any state in which
  paired registers agree, which is stronger than equality from reset; it was
  run after the second release run, not inside it.
* The bench's new clear-timing case was seen to fail on a copy of revision
  B's RTL in which a clear wins over a miss in its cycle
  (``tests/cases/launch_miss_clear_wins.patch``, ``+test=launch_miss``):
  "clearing write applied 0 cycles after the event of port 12: LAUNCH_MISS
  0x00000000, expected 0x0000001c".

Not run or open
---------------

* ``make eco2-equiv-case`` ends with no answer (exit 2) where a difference
  is due; the open tools' case (``make eco2-seq-equiv-case``) reports it.
* The estimate of about 120 instances left out the buffers on tight
  registers; the change adds 211.
