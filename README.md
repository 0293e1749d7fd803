# cqm: calendar queue manager

`cqm` is the calendar queue manager of a 16-port 25GbE time-sensitive-networking
switch. It admits frame descriptors by a dynamic threshold, links them onto
per-port calendar lists by launch time and releases them on each port's gate
schedule, one enqueue and one transmit descriptor per cycle at 937.5 MHz. It
is one flat block in ASAP7 with 12 SRAM macros, delivered in two revisions:
A, and B, which adds the guaranteed minimum (ECO 1) and the launch-miss flag
(ECO 2) as changes to A's routed database.

![Routed layout of revision B](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Revision A, ECO 1 and revision B pass the sign-off command in the sixth
release run, and all three miss idle power against 16%, so neither revision
is **signed off**. The team's equivalence check proves both ECOs' netlists, but it ends
both ECOs' failure cases with no answer where a difference is due; the open
tools' check reports both differences and stands in for those cases.
Release 1.0 (tag `v1.0`) was made from the routed databases of the second
release run, before the repairs of the third.

The sixth release run (`runs/signoff_release6.rst`, figures in
`runs/signoff.csv`) follows the resizing of the clock trees that run in idle
(bdb7733, `runs/idle_power_fourth.rst`), on 2026-12-23 with signoff 1.6d.
`make signoff-inputs THREADS=8` laid out revision A anew at bdb7733 and
applied ECO 1 and ECO 2 to it again with their scripts unchanged, and the
three configurations ran with `signoff run --record` beside each revision's
own checks (`make own-checks-a`, `own-checks-eco1`, `own-checks-b`).
Later commits change documents and run records only. CI (`bash .ci/run`
with an empty `HOME`) passed on a fresh clone of 23b8d24 in 6 minutes,
10 steps.

| Configuration | Sign-off command | Own checks |
|---|---|---|
| Revision A, `signoff/cqm.toml` | PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | four-state reset (RTL, synthesis, layout), scan shift, clock balance and the admission reserve (90.4 ps over all 1,678 loads of the decision) pass; idle power fails at 17.05%; every failure case fails as it must |
| ECO 1, `signoff/cqm_eco1.toml` | PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | four-state reset, scan shift, clock balance and equivalence to the patched RTL (`make eco1-equiv`, EQUIVALENT, and the open tools' `make eco1-seq-equiv`) pass; idle power fails at 17.05%; the team's equivalence case (the netlist against revision A's RTL) ends with no answer instead of a difference, and the open tools' case (`make eco1-seq-equiv-case`) reports it different at the configuration word's new field |
| Revision B, `signoff/cqm_revb.toml` | PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | four-state reset, scan shift, clock balance, the new registers' check and equivalence to the patched RTL (`make eco2-equiv`, EQUIVALENT, and `make eco2-seq-equiv`, 18,006 register bits paired) pass; idle power fails at 17.07%; the team's inverted-gate case ends with no answer, and the open tools' case finds it different |

Closed:

- The clock trees that run in idle (the ungated branch, the gate engine's
  and the list update's unit trees and the `axi_clk` tree) are sized to a
  slew of 72 ps at the slow corner from BUFx2 up, and their leaf nets take
  the tree builder's double-spacing rule. On revision A that took the idle
  window's running tree from 1.408 to 1.291 mW and the idle share from
  17.53% to 17.05%, below the 17.09% of the layouts before the clock gates
  were renamed; clock pins stay under 48.3 ps at the typical corner
  against 60 ps (`runs/idle_power_fourth.rst`).
- Inferred clock gates are named after the first register behind them
  (`tools/clock_gate_names.py`), so a gate has the same name in the
  syntheses of revision A, ECO 1 and ECO 2, and the sign-off command's
  equivalence check of ECO 1 passes. On the third release run's netlists
  463 of the 1,663 gates that revision A and ECO 1 share had a name that
  the other synthesis gave to other registers, and none has now.
- ECO 2's script gives each new register the name that synthesis gives it,
  the registered clear (`u_regs.miss_clear_q$_SDFF_PP0_`) included, so the
  team's equivalence check (`make eco2-equiv`) proves revision B's routed
  netlist equal to its patched RTL.
- The clock gates of port registers are set at the mean place of their
  registers before the tree is built, which keeps the port registers within
  their clock budget (revision A's first layout with the new names missed
  it by 13 ps).
- Gate bits of every port whose event falls due take effect two cycles
  later, all ports at once, and a due event stays due through a backward
  step of `tod_ns` until it is released or counted as owed.
- A register write answered in cycle r+3 or later of a core reset is
  carried out after the reset, for every register that the reset clears.
- `a_merge_epoch` checks that every frame merges within its port's
  64-slot window, which holds after a change of S.
- Each of those repairs has a bench case that fails on the RTL before it
  and passes after it, run inside an existing bench run
  (`runs/signoff_release3.rst`).
- The admission reserve is measured and repaired at all 1,678 register
  inputs and clock gate enables that the admit decision loads: 90.4 ps on
  revision A, of which ECO 1 uses 53.9 ps.
- Both ECOs are scripts on the routed database of the revision before, with
  their RTL, model and bench changes as patches in `eco/`, so `make` still
  builds revision A. ECO 1 (guaranteed minimum) adds 268 cells, removes 4
  and resizes 6 in place; ECO 2 (launch-miss flag) adds 180, 6 of them
  registers. Macros, pins, grid and clock tree stay fixed, which the
  sign-off's `frozen` check shows for each. Both scripts ran unchanged on the
  layout of bdb7733; no ECO or metal-change script was retired by it.
- The new registers join existing leaf clock gates and scan chains: ECO 1's
  64 on leaves of the register file's gate, with their scan enable through
  7 buffers of their own, and ECO 2's flag on the gate engine's, which is
  open whenever an event is taken (review finding G5). Scan shift passes
  through all 16 chains on each netlist.
- `make views` builds GDS, LEF, Liberty for three corners (each in a session
  of its own), netlist, SPEF and SDC for revision A and for revision B.

Open:

- **Idle power**, 17.05% of full load on A, 17.05% on ECO 1 and 17.07% on B
  against 16% (`signoff/pending`). Four attempts took it from 82.20% to
  17.05%; the rest is mostly the clock pins of the gate engine's and the
  list update's word gates and of the ungated branch's registers, on trees
  that each gate event opens for 7 to 8 cycles (`runs/idle_power_third.rst`,
  `runs/idle_power_fourth.rst`). A placement that only new instance names
  caused moved the share by 0.4 points, so the figure has little margin
  against a layout redone for another reason.
- **The ECOs' equivalence cases with the team's check** end with no answer
  (exit 2) instead of a difference. In ECO 1's case (`make
  eco1-equiv-case`, ECO 1's netlist against revision A's RTL) the checker
  finds no relation between the registers, and its runs reach no port
  where the change shows; ten attempts besides the case's own runs (no
  hints, revision A's hints, the resets named, registers paired by name,
  the AXI4-Lite addresses held at the widened word, both designs from
  reset) gave no answer either. ECO 2's case (`make eco2-equiv-case`, one
  inverted gate) also ends with no answer, which that case accepts as its
  failure (`signoff/pending`). The open tools' cases stand in: `make
  eco1-seq-equiv-case` cuts the 64 minimum register bits, which revision A
  lacks, into free inputs and reports the next state of
  `u_regs.port_cfg_rd_q[24]` to `[26]` different, and `make
  eco2-seq-equiv-case` reports `u_gate.miss_port_q[3]` different
  (`runs/signoff_release6.rst`).
- Five mutants survive on every configuration (28 of 30 and 17 of 20
  caught in the sixth release run). A realignment step at the edge of a lap now catches
  the sixth; of the five, one is a redundant term of the slot advance, two
  only add next-pointer reads, and two only change when a resume's
  descriptor is fetched, which the specification does not bound
  (`runs/mutant_survivors.rst`).
- The project's own simulator, which the idle power check uses, failed
  `review_schedules` and `release_latency` on older RTL; not traced.
- Hold at the fast corner keeps +1.3 ps on revision A, +1.2 ps on ECO 1
  and +2.2 ps on revision B in the sixth release run, against +6.7 to
  +7.0 ps in the fifth. It passes, but the routed repair's own extraction
  read +7.0 ps on revision A, so its 4 ps hold margin does not carry over
  to the sign-off's reading; not traced.
- The design is 67,654 synthesized cells against the planned 50,000.

## Targets and results

Revision A and revision B side by side, from the sixth release run.
Revision B's figures are those of its configuration `signoff/cqm_revb.toml`
on ECO 2's layout.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock 937.5 MHz, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | setup >= 0 | +35.7 ps (TT +205.3, FF +272.2) | +26.2 ps (TT +205.3, FF +273.4) | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | hold >= 0 | +1.3 ps (SS +22.4, TT +5.4) | +2.2 ps (SS +22.3, TT +5.3) | sign-off `slack` |
| AXI4-Lite clock 468.75 MHz, related to the core clock | timed together | met | met | sign-off `slack`, `crossings` |
| Scan shift at 100 MHz, 16 chains | every chain shifts | 16 chains pass; shift setup +4.71 ns | 16 chains pass; shift setup +4.71 ns | own `scan-shift`, sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits | port skew within the limits; clk port registers at most 40.5 ps from the mean at SS (own check) | port skew within the limits | sign-off `clocks`, own `clock-balance` |
| Outline at RTL freeze | die at most 41,930 um2 | 40,901 um2 (254.6 x 160.6 um) | the same outline | sign-off `goals`, `frozen` |
| Routing M1 to M7 | no layer above M7 | 0 router violations, DRC clean | 0 router violations, DRC clean | sign-off `routing`, `drc` |
| SLVT share | at most 32% of cells | 5.1% of placed cells | 5.3% | final DEFs, cells other than fill, decap and taps |
| Static IR drop per rail | at most 2% | 0.62% (4.35 mV) | 0.62% (4.35 mV) | sign-off `ir` |
| Idle standard-cell power | at most 16% of full load | **17.05% (missed)** | **17.07% (missed)**; ECO 1 17.05% | own `idle-power` |
| Clock trees balanced to one mean | within 30 ps | axi_clk -4.8 ps (SS), +0.3 ps (FF) | -4.5 ps (SS), +0.4 ps (FF) | own `clock-balance` |
| Four-state reset | no X after reset | RTL, synthesis and layout pass | RTL, synthesis and layout pass | own `xcheck` |
| Enqueue and transmit per cycle | 1.0 each | 1.0 and 1.0 | 1.0 and 1.0 | bench workload |
| Release of an idle port | at most 8 cycles | 7 cycles with `tod_ns` advancing 16 ns in 15 cycles; at most 8 at 2 ns a cycle, from the event rule, not measured | the same | bench workload; interface, Gate events and release |
| Gate bits of ports due together | in effect two cycles after the event | no grant of a closed class from k+2 on, 16 ports, 10 rounds | the same | bench `release_latency` |
| Admission in one cycle, 60 ps kept for ECO 1 (R9) | 60 ps at every load of the admit decision | 90.4 ps over 1,678 loads | ECO 1 uses 53.9 ps of it; 36.5 ps left | `scripts/admit_slack.tcl`, `make eco1-slack` |
| ECO instances | at most 300 added or moved each | | ECO 1: 268 added, none moved (4 removed, 6 resized in place); ECO 2: 180 added | scripts' counts, sign-off `frozen`, `goals` |
| ECO registers on existing clock gates and chains | new flops join leaf gates and chains | | ECO 1: 64 on the register file's gate; ECO 2: 5 on the gate engine's, 1 on the register file's, chains of `u_gate.ev_take[0]` and `u_regs.core_state[0]` | `make eco2-check`, `5_4_eco1_cells.txt` |
| Equivalence to RTL | proved | the command's `equiv` | ECO 1: the command's `equiv`, `make eco1-equiv` and `make eco1-seq-equiv` pass; ECO 2: the command's `equiv`, `make eco2-equiv` and `make eco2-seq-equiv` pass; **the team's check ends both failure cases with no answer instead of a difference**, and the open tools' cases find both differences | sign-off `equiv`, own |
| Size | about 50,000 cells, 12 macros | 67,654 synthesized, 86,831 placed | 87,275 placed | sign-off `size` |
| Coverage | 90% of lines and branches | 99.47% and 99.03% | 99.48% and 99.05%; ECO 1 99.47% and 99.03% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 17 of 20 | 28 of 30 and 17 of 20, the same five survivors; ECO 1 the same | sign-off `mutants` |

## Building

You need the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). `build/` may be a link to a
cache folder; the Makefile creates what it needs.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make synth` | Synthesis into `build/cqm/synth/`, with cell counts by unit |
| `make finish` | Revision A's layout to `build/cqm/final.def` and `final.gds`; each stage is redone only when its inputs change |
| `make eco1` | ECO 1, the guaranteed minimum: the patches in `eco/eco1` applied to copies in `build/eco1`, their synthesis, `flow/eco1.tcl` on revision A's routed database, the finished layout and its equivalence to the patched RTL |
| `make eco2-layout` | ECO 2, the launch-miss flag: the patches in `eco/eco2` applied to a copy of ECO 1's sources in `build/eco2/src`, and `eco/eco2/launch_miss.tcl` on ECO 1's routed database; the layout lands in `build/eco2/layout/` |
| `make views` | Hand-off views of revision A in `build/cqm/views/` and of revision B in `build/eco2/views/`: GDS, LEF, Liberty for each corner (each written in a session of its own), netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout, then `signoff run` on `signoff/cqm.toml`, `cqm_eco1.toml` and `cqm_revb.toml`, two at a time (`SIGNOFF_JOBS`), beside each revision's own checks (`own-checks-a`, `own-checks-eco1`, `own-checks-b`); logs in `build/signoff_logs/`; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make checks` | Revision A's own checks: four-state reset, scan shift, idle power, clock balance |
| `make eco1-slack` | Slack at the endpoints that ECO 1 touches, before and after it |
| `make eco2-seq-equiv` | Revision B's routed netlist against its patched RTL with the open tools, registers paired by name and those without a partner cut into free inputs; `eco2-seq-equiv-case` shows it failing on a netlist with one inverted gate |
| `make eco1-seq-equiv` | The same check on ECO 1's routed netlist against its patched RTL; `eco1-seq-equiv-case` shows it failing against revision A's RTL, at the configuration word's new field; `seq-equiv-pairs-case` runs its register pairing on three small designs |
| `make eco2-check` | ECO 2's new registers on leaves of their units' clock gates and in scan chains |
| `make eco` | Timing repair on revision A's routed layout: extraction, setup sizing and hold buffers, the admission reserve of review finding R9, routing of the touched nets again |

Open items stand in [signoff/pending](signoff/pending) with their figures.
