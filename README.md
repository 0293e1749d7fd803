# cqm: calendar queue manager

`cqm` is the calendar queue manager of a 16-port 25GbE time-sensitive-networking
switch. It admits frame descriptors by a dynamic threshold, links them onto
per-port calendar lists by launch time and releases them on each port's gate
schedule, one enqueue and one transmit descriptor per cycle at 937.5 MHz. It
is one flat block in ASAP7 with 12 SRAM macros, delivered in two revisions:
A, and B, which adds the guaranteed minimum (ECO 1) and the launch-miss flag
(ECO 2) as changes to A's routed database.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Neither revision is **signed off**: idle power misses its target on both, and
the team's equivalence check gives no answer on revision B's netlist (the open
tools' check that stands in for it proves that netlist).
Release 1.0 (tag `v1.0`, this commit) is made from the routed databases of the
release run below, under the rule for a target that three attempts have
missed.

The release run is `make signoff THREADS=8 SIGNOFF_THREADS=4 CHECK_THREADS=1
SIGNOFF_ARGS=--record` from a fresh clone of commit a759ac8 with an empty
`build/` (signoff 1.6d), on 2026-12-21 (`runs/signoff_release2.rst`, figures
in `runs/signoff.csv`). It built revision A, ECO 1 on A's routed database,
ECO 2 on ECO 1's, and the views of A and B in 15 minutes, then ran the sign-off
configurations and each revision's own checks. Three configurations side by
side filled the machine's memory and the kernel stopped revision B's, so
commit 8845504 runs two at a time; B's configuration then ran in the same
clone when ECO 1's ended, as the queue now starts it. CI passed on a fresh
clone of 3b81c65, with an empty `HOME`.

| Configuration | Sign-off command | Own checks |
|---|---|---|
| Revision A, `signoff/cqm.toml` | PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | four-state reset (RTL, synthesis, layout), scan shift, clock balance and the admission reserve (91.9 ps) pass; idle power fails at 17.16%; every failure case fails as it must |
| ECO 1, `signoff/cqm_eco1.toml` | PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | four-state reset, scan shift, clock balance and equivalence to the patched RTL pass; idle power fails at 17.15% |
| Revision B, `signoff/cqm_revb.toml` | PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record | four-state reset, scan shift, clock balance and the new registers' check pass; idle power fails at 17.17%; equivalence to the patched RTL gives no answer |

Closed:

- The sign-off command passes on all three configurations in the release
  run: revision A, ECO 1 and revision B, each with its figures recorded.
- Both ECOs are scripts on the routed database of the revision before, with
  their RTL, model and bench changes as patches in `eco/`, so `make` still
  builds revision A. ECO 1 (guaranteed minimum) adds 262 cells and moves 5
  (with 5 removed and 100 resized by its repair); ECO 2 (launch-miss flag)
  adds 211; both are within 300. Macros, pins, grid and clock tree stay
  fixed, which the sign-off's `frozen` check shows for each.
- The new registers join existing leaf clock gates and scan chains: ECO 1's
  64 on leaves of the register file's gate, ECO 2's flag on the gate engine's,
  which is open whenever an event is taken (review finding G5). Scan shift
  passes through all 16 chains on each netlist.
- The bench covers both changes with directed runs (`runs/eco1.rst`,
  `runs/eco2.rst`), every test of the specification's table for revision B
  among them, and passes on each revision's RTL in the sign-off.
- `make views` builds GDS, LEF, Liberty for three corners (each in a session
  of its own), netlist, SPEF and SDC for revision A and for revision B.

Open:

- **Idle power**, 17.16% of full load on A and 17.17% on B against 16%
  (`signoff/pending`). Three attempts took it from 82.20% to 17.16%; the rest
  is clock tree buffers that run on every edge, and the gates of the gate
  engine and the list update, which each gate event opens for 7 to 8 cycles
  (`runs/idle_power_third.rst`).
- **ECO 2's equivalence by the team's check** (`make eco2-equiv`) ends with
  no answer in every attempt, up to 3,000 s and 8 threads, with the resets
  named, against the patched RTL's synthesized netlist, and in both release
  runs. The open tools' check that stands in for it (`make eco2-seq-equiv`)
  proves revision B's netlist equal to its patched RTL, with every register
  paired, and finds the faulty case different; it ran after the release run,
  and `own-checks-b` now runs it. The sign-off command's equivalence check
  passes on the same netlist (`runs/eco2.rst`).
- Six mutants survive on revision A (27 of 30 and 17 of 20 caught), two of
  them in the gate engine's realignment and slot advance; the release run's
  log lists them.
- The project's own simulator, which the idle power check uses, failed
  `review_schedules` and `release_latency` on older RTL; not traced.
- The design is 67,901 synthesized cells against the planned 50,000.

## Targets and results

Revision A and revision B side by side, from the release run unless the row
names another run. Revision B's figures are those of its configuration
`signoff/cqm_revb.toml` on ECO 2's layout.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock 937.5 MHz, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | setup >= 0 | +31.3 ps (TT +224.2, FF +283.5) | +29.7 ps (TT +224.4, FF +284.3) | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | hold >= 0 | +8.4 ps (SS +29.0, TT +17.3) | +8.1 ps (SS +28.4, TT +17.2) | sign-off `slack` |
| AXI4-Lite clock 468.75 MHz, related to the core clock | timed together | met | met | sign-off `slack`, `crossings` |
| Scan shift at 100 MHz, 16 chains | every chain shifts | 16 chains pass; shift setup +4.74 ns | 16 chains pass; shift setup +4.74 ns | own `scan-shift`, sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits | port skew within the limits | port skew within the limits | sign-off `clocks` |
| Outline at RTL freeze | die at most 41,930 um2 | 40,887 um2 (254.6 x 160.6 um) | the same outline | sign-off `goals`, `frozen` |
| Routing M1 to M7 | no layer above M7 | 0 router violations, DRC clean | 0 router violations, DRC clean | sign-off `routing`, `drc` |
| SLVT share | at most 32% of cells | 4.8% of placed cells | 5.0% | final DEFs, cells other than fill, decap and taps |
| Static IR drop per rail | at most 2% | 0.62% (4.36 mV) | 0.62% (4.36 mV) | sign-off `ir` |
| Idle standard-cell power | at most 16% of full load | **17.16% (missed)** | **17.17% (missed)**; ECO 1 17.15% | own `idle-power` |
| Clock trees balanced to one mean | within 30 ps | axi_clk -7.6 ps (SS), +4.7 ps (FF) | -7.9 ps (SS), +4.6 ps (FF) | own `clock-balance` |
| Four-state reset | no X after reset | RTL, synthesis and layout pass | RTL, synthesis and layout pass | own `xcheck` |
| Enqueue and transmit per cycle | 1.0 each | 1.0 and 1.0 | 1.0 and 1.0 | bench workload |
| Release of an idle port | at most 8 cycles | 7 cycles with `tod_ns` advancing 16 ns in 15 cycles; at most 8 at 2 ns a cycle, from the event rule, not measured | the same | bench workload; interface, Gate events and release |
| Admission in one cycle, 60 ps kept for ECO 1 (R9) | 60 ps at the admit decision | 91.9 ps | ECO 1 uses 40.6 ps of it; 51.3 ps left | `scripts/admit_slack.tcl`, `make eco1-slack` |
| ECO instances | at most 300 added or moved each | | ECO 1: 267 (262 added, 5 moved; 5 removed, 100 resized); ECO 2: 211 added | scripts' counts, sign-off `frozen`, `goals` |
| ECO registers on existing clock gates and chains | new flops join leaf gates and chains | | ECO 1: 64 on the register file's gate, chains 9 and 10; ECO 2: 5 on the gate engine's, 1 on the register file's, chains of `u_gate.ev_go[0]` and `u_regs.core_state[0]` | `make eco2-check`, `runs/eco1.rst` |
| Equivalence to RTL | proved | the command's `equiv` | ECO 1: proved by `make eco1-equiv` and the command; ECO 2: the command's `equiv` and `make eco2-seq-equiv` pass, **`make eco2-equiv` gives no answer** | sign-off `equiv`, own |
| Size | about 50,000 cells, 12 macros | 67,901 synthesized, 86,237 placed | 86,701 placed | sign-off `size` |
| Coverage | 90% of lines and branches | passes | 99.48% and 99.04%; ECO 1 99.47% and 99.02% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20, the same six survivors; ECO 1 the same | sign-off `mutants` |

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
| `make eco2-seq-equiv` | Revision B's routed netlist against its patched RTL with the open tools, every register paired by name; `eco2-seq-equiv-case` shows it failing on a netlist with one inverted gate |
| `make eco2-check` | ECO 2's new registers on leaves of their units' clock gates and in scan chains |
| `make eco` | Timing repair on revision A's routed layout: extraction, setup sizing and hold buffers, the admission reserve of review finding R9, routing of the touched nets again |

Open items stand in [signoff/pending](signoff/pending) with their figures.
