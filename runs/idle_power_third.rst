Idle power, third attempt: clock tree and measurement
=====================================================

The RTL of the third attempt (``clock_gating_rtl.rst``) puts each unit behind
a coarse gate (``u_unit_gate``) and infers word gates below it, so that the
netlist holds 1,667 clock gates and 269 registers on a clock port. This
record covers the clock tree built for those gates, the idle power measured
on the routed layouts, and the same flow on the RTL before the change.

Clock tree
----------

``flow/cts_prepare.tcl`` sorts the loads of the ``clk`` pin. The root buffer
drives the units' gates (``CQM_COARSE_GATES``) and the ungated branch
(``clk_free``). Other gates on the pin, which synthesis infers for the
enqueue capture registers and a few others, hang on the ungated branch. Where
no gate matches the name, as in the RTL before the change, every gate on the
pin sits below the root as before. A gate, the ungated branch or the
``axi_clk`` pin that drives both lower gates and registers gets a branch
buffer amid those registers. The tree builder then makes a tree below every
gate, branch buffer and pin, and none above them.

``flow/cts.tcl`` pads in two steps. First the top branches (the ungated
branch, ``axi_clk`` and each unit) are padded after their gate or pin to the
latest one's mean. Then each group of registers that shares a gate, a branch
buffer or a pin is padded after it, to the mean below which nine tenths of
the registers lie. A memory stays below the gate that clocked it in the
netlist. Where its input registers sit behind word gates, its buffer hangs
on the nearest leaf of the unit gate's own tree and is padded to its
advance.

The first tree on the new RTL (b0ee2ea) put all 30 gates of the
``clk`` pin below the root and the branch buffers beside their gates. The
branch buffers then hung at the leaves of the unit trees, and every group was
padded to the latest one::

    [INFO FLW-0955] Latest branch u_alloc.u_unit_gate.u_icg at a mean of 585.3 ps, ungated branch at 242.4 ps.
    [INFO FLW-0952] Padded 1671 branches with 11596 buffers to a mean of 585.3 ps.

With the branch buffers amid their registers and the two padding steps, but
all 30 gates still below the root, the enqueue capture gates took their
clock about 420 ps before their registers, which their enables from the
ports cannot give::

    [INFO LPN-0116] The worst path runs from enq_valid to u_admit.clockgate$_53/ENA, with slack -135.477.

Commit 5feae6e therefore hangs those gates on the ungated branch. On the RTL
of 8ce5f17 the tree step then reported::

    [INFO FLW-0940] Put 6 coarse clock gates and the ungated branch below the root buffer, and 24 other gates on the ungated branch.
    [INFO FLW-0952] Padded 7 top branches and 1614 groups with 5011 buffers to a mean of 465.9 ps; 370 registers lie more than 15 ps above it.

Measurement
-----------

``make idle-power`` now lists, for the workload and the idle run, the
registers by unit whose clock pin saw an edge in the window, their edges as
a share of the ``clk`` port's edges, the clock gates that opened, and the
standard-cell power split into clock gates, tree buffers that run on every
edge, tree buffers behind a gate, registers and other cells. It fails when
the ``clk`` port has no edges in the activity, as it fails on the activity
of another design (``make idle-power-case``).

The idle test ran random gate control lists, while the workload ran open
gates with a fixed offset for each port. Both run at S = 8, one event every
256 ns on every port, and the 2,400-cycle idle window held ten events of
each port, but the two runs did not share a schedule. Commit f1cd7f8 gives
the idle test the workload's schedule. The idle test passes on the RTL with
seeds 1, 7 and 23.

Results
-------

Slack is from the routed timing repair's own session (``5_4_eco.log``, both
corners, extracted wires), not from sign-off. Clock balance is ``axi_clk``
less ``clk`` mean insertion at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock gates
     - Registers on a clock port
     - Idle share of full load
     - Clock balance
     - Insertion mean, slow
     - Routed setup / hold
   * - RTL 8fbfece, tree a68b294
     - 48
     - 14,120
     - 82.14%
     - +4.7 / +11.4 ps
     - 303.0 ps
     - +23.8 / +8.6 ps
   * - RTL b0ee2ea, tree 5feae6e
     - 1,671
     - 262
     - 17.88%
     - +1.4 / +6.7 ps
     - 399.2 ps
     - +36.7 / +6.3 ps
   * - RTL 8ce5f17, tree 5feae6e (merge 9a5b267)
     - 1,667
     - 269
     - 17.47%
     - +0.2 / +5.9 ps
     - 410.6 ps
     - +35.9 / +9.3 ps
   * - RTL b4f40c3, tree f419549
     - 1,665
     - 270
     - 18.12%
     - -3.0 / +9.4 ps
     - 394.5 ps
     - +22.2 / +10.2 ps
   * - RTL b4f40c3, tree da62ad7
     - 1,665
     - 270
     - 17.15%
     - -7.6 / +4.7 ps
     - 396.2 ps
     - +19.9 / +9.0 ps

On the RTL of 8fbfece, the flow of 5feae6e finds no unit gate, keeps the
48 selector gates below the root and pads them with 192 buffers to the
ungated mean of 347.1 ps, as the flow of a68b294 did. Its routed layout
differs from that of a68b294 by one cell and gives the same setup and hold
after the timing repair. The idle share and clock balance of that row were
measured on the layout of a68b294.

The idle share misses 16% by 1.47 points, 0.26 mW. On the layout of 9a5b267
the idle run gave::

    power_ratio: 1667 clock gates, 570 of them open at least once in the idle window
    power_ratio: idle     gates         1667 cells, 0.175 mW
    power_ratio: idle     registers    16807 cells, 0.851 mW
    power_ratio: idle     registers 0.851 mW, logic and clock tree 2.177 mW, macros 12.319 mW, standard cells 3.028 mW

The rest is the clock tree. The split by cell class, with tree buffers
counted as running when their input toggles at least 0.9 times as often as
the ``clk`` port (half that on ``axi_clk``)::

    power_ratio: idle     running tree    247 cells, 1.557 mW
    power_ratio: idle     gated tree     7492 cells, 0.222 mW
    power_ratio: idle     other         61268 cells, 0.223 mW

The unit gates' outputs toggled as follows in the 2,400 clock edges of the
idle window: gate engine 1,280 edges (53%), list update 1,120 (47%),
transmit selector 160, admission, free list and register file none. The
trees below the gate engine's and the list update's gates therefore count
as running. Of the 1.557 mW, the leaf buffers draw 1.166 mW, mostly 8 to
15 uW each on the ungated branch's register tree (running at every edge,
about 20 leaves for its registers spread over the core) and on the gate engine's
tree (9 uW each). Of the 5,028 pad buffers in the layout, the 27 that run
draw 35 uW. ``clock_gating_rtl.rst`` gives the gate engine's and
the list update's gates 34% and 32% open, measured with the random gate
control lists that the idle test ran before f1cd7f8.

Running tree buffers
--------------------

The tree builder aims its leaves at a slew of 37.5 ps at the slow corner and
gives them BUFx12 or BUFx8 cells. After the tree step of 9a5b267 the three
trees that run in idle (the ungated branch and the trees below the gate
engine's and the list update's unit gates) had 103 BUFx12 and 47 BUFx8
leaves, the BUFx12 leaves at a mean slew of 30.8 ps (slow corner, placement
estimate). A one-off probe of the idle run on that layout showed a BUFx12
leaf on the ungated branch drawing 10.4 uW, about half of it inside the
cell::

    probe: clkbuf_leaf_9_clk_branch7633   BUFx12_ASAP7_75t_L   toggles  4800 total    10.4 uW switching     5.0 uW fanout 19

Commit da62ad7 therefore sizes each buffer of those trees, leaves first, to
the smallest of BUFx4, BUFx6f, BUFx8 and BUFx12 that keeps the slew at its
loads within 48 ps at the slow corner, before the padding. The other trees,
which are gated in idle and run at full load, keep the builder's cells,
since shrinking them would lower the full-load figure and raise the share.
The tree step reported::

    [INFO FLW-0957] Sized down 165 of 190 tree buffers that run in idle; worst slew at their loads 60.2 ps.
    [INFO FLW-0952] Padded 5 top branches and 1611 groups with 4557 buffers to a mean of 453.6 ps; 0 registers lie more than 15 ps above it.

The 60.2 ps comes from buffers that were already above 48 ps before the
sizing, or that the three rounds of sizing up did not bring back.
On the routed layout at the typical corner, with extracted wires, no tree
buffer output is above 42.8 ps. The worst clock pin is a memory's
(``g_desc_store[2].u_desc_store.u_ram/clk``, 76.1 ps), which its own memory
clock buffer drives and the sizing leaves alone. Whether sign-off's clock
check passes it was not run.

The idle run on the routed layout gave::

    power_ratio: idle     running tree    246 cells, 1.357 mW
    power_ratio: idle     registers 0.876 mW, logic and clock tree 1.969 mW, macros 12.319 mW, standard cells 2.845 mW
    FIGURE power_cells_workload_mw 16.585
    FIGURE idle_power_ratio_pct 17.15

The layout of f419549, on the same RTL with the flow before the sizing,
gave 18.12% (running tree 1.584 mW, idle 3.072 mW, full load 16.954 mW), so
the sizing took 0.227 mW off the idle figure, 0.97 points. The realignment of
review finding R13 (RTL b4f40c3) moved the share from 17.47% on the layout
of 9a5b267 to 18.12% with the same tree flow, which was not traced further.

The gate engine's and the list update's gates were traced cycle by cycle in
the idle test on the RTL of b4f40c3, to look for a wake term that holds a
gate open while none of its registers can load. None was found. The
workload's schedule puts the events of the 16 ports 8 cycles apart, and each
event keeps the gate engine busy for 8 cycles: the due compare,
the release grant, the advance, the list read request, two cycles of the
read, the lane and the entry. The list update takes 7 cycles for each
release, one for each stage of its staging pipeline. In every open cycle at
least one of the wake terms is a valid stage, so the gate engine is open
1,280 and the list update 1,120 of the 2,400 edges, and no RTL change was
made.

Enable and bank paths
---------------------

A unit gate takes its clock about 370 ps before its registers, since it sits
below the root buffer and the padded trees below it reach a mean of 410.6 ps
(slow corner, extracted). ``make clock-balance`` on the layout of 9a5b267
reports::

    clock_balance: leaf gate enables             1661 pins, worst setup slack   61.8 ps at u_txsel.clockgate$_429/ENA
    clock_balance: upper gate enables               6 pins, worst setup slack   89.7 ps at u_alloc.u_unit_gate.u_icg/ENA
    clock_balance: bank inputs                   1028 pins, worst setup slack  579.1 ps at g_desc_store[3].u_desc_store.u_ram/ce_in
    clock_balance: bank outputs                   768 pins, worst setup slack  749.8 ps at g_calendar[2].u_calendar.rdata[8]$_DFFE_PP_/D
    clock_balance: path slack   48.8 ps, clock 427.6 to 414.1 ps, u_admit.e1_hot[15]$_SDFFE_PP0P_/QN to u_txsel.cand_any_q[1]$_SDFF_PP0_/D
    clock_balance: path slack   55.5 ps, clock 427.6 to 413.5 ps, u_admit.e1_hot[15]$_SDFFE_PP0P_/QN to g_next_ptr[0].u_next_ptr.raddr_q[1]$_DFFE_PP_/D

The tightest register paths run from admission's one-hot port flags to the
selector and the next-pointer read address. Their launching group lies
13.5 ps later than the capturing one, and they still keep 48.8 ps. At the
fast corner every one of these figures is above 480 ps. Before the change
(layout of 8fbfece with tree a68b294) the 48 selector gates below the root
kept 88.4 ps at their enables, and the bank inputs and outputs 694.9 and
714.2 ps. The admission slack script gives 96.0 ps on the layout of
9a5b267, against the 60 ps reserve. The port registers of ``clk`` lie at
most 24.9 ps from the clock's mean at the slow corner (10.7 ps before).

The memory clocks lie 43.3 ps ahead of their wrapper registers on average
at the slow corner, 25.9 to 66.3 ps, against the planned 40 ps. The four
descriptor store macros hang on the transmit selector's tree above the word
gates of their registers and came out 54 to 67 ps ahead at the tree step.

Whole run
---------

The seventh whole run rebuilt this flow from a fresh clone (commit acf0df0,
``signoff_full6.rst``) and measured 17.16% in its own ``make idle-power``,
with the sign-off command passing and every other check of the project's
own passing on that layout: scan shift through the 16 chains, the
four-state check on the routed netlist, the clock balance (-7.6 and +4.7 ps)
and the admission reserve (91.9 ps). That is the third attempt's best
figure, and the row stays in ``signoff/pending``.

Open
----

* Idle power misses 16% by 1.15 points (17.15%) on the layout of da62ad7.
  The running tree still draws 1.357 mW, now mostly the switching of the
  leaf nets (register clock pins and their wires), which neither smaller
  buffers nor fewer leaves remove. Fewer, larger sink clusters on those trees
  alone, which needs a separate run of the tree builder, were not tried.
  Below 16% the idle window needs fewer open cycles of the gate engine and
  the list update, which their pipelines use in full.
* On the layout of da62ad7 the admission slack script gives 91.9 ps (PASS
  against 60 ps), and the worst leaf gate enable keeps 72.7 ps. The
  tightest register paths now lie in the gate engine, from
  ``u_gate.adv_port[1]`` to ``u_gate.entry_start[52]`` with 33.4 ps. The
  ``clk`` port registers lie at most 20.0 ps from the clock's mean at the
  slow corner.
* The floorplan and placement of da62ad7's layout ran with the flow
  settings before the sizing variables, which only the tree step reads, and
  their comment was worded afresh before the commit. Sign-off's slack and
  clock checks, the scan shift, the four-state check and the equivalence
  check were not run on the layouts of f419549 and da62ad7.
* ``signoff run signoff/cqm.toml --only slack,clocks`` on the layout of
  9a5b267 wrote its timing reports, whose worst paths in ``func`` are setup
  +45.1 ps at SS and hold +8.8 ps at FF (``axi_clk``), against +33.4 and
  +3.2 ps in the fifth whole run. The check itself had not given its verdict when this was written.
* The insertion delay rose from 303.0 to 410.6 ps at the slow corner, and
  the tree took 5,011 pad buffers, most of them below word gates, because a
  register behind a word gate is reached through two gates and a tree below
  each. Standard-cell area went from 13,201 um2 (layout of 8fbfece's RTL)
  to 13,531 um2, buffers from 6,918 to 15,319, and global routing ended
  with an overflow of 86 (none before), which detailed routing cleared.
* 370 registers sit in groups more than 15 ps above the padding aim, and the
  ``clk`` port registers spread over 48.3 ps.
* The scan shift, the four-state check and the equivalence check were not
  run on these layouts.
