# cqm: calendar queue manager

`cqm` is the calendar queue manager of a 16-port 25GbE time-sensitive-networking
switch. It admits frame descriptors by a dynamic threshold, links them onto
per-port calendar lists by launch time and releases them on each port's gate
schedule, one enqueue and one transmit descriptor per cycle at 937.5 MHz. It
is one flat block in ASAP7 with 12 SRAM macros.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The second whole `signoff run` (HEAD at
commit d2ebfc7, layout of commit 5095eca, recorded in `runs/signoff.csv`)
passed 27 checks and failed one: mutants, 24 of 30 caught against 26. Bench,
coverage, gate-level simulation and equivalence of the routed netlist, DRC,
LVS, power, IR drop, slack in both modes at every corner, clocks, SDC and
electrical rules all pass. Two bench checks added after it (commits a48d8d7
and 7b319a0) bring mutants to 26 of 30 and 16 of 20 in a run of lock,
design, bench, coverage and mutants, so nothing that the command judged is
open; no whole run has been made since, so no SIGNOFF PASS exists. Three
targets that the command does not measure are open: idle power, the
admission reserve of review finding R9, and review finding R13. Every open item stands in
`signoff/pending` with its figure; `runs/signoff_full2.rst` has the run.

The RTL was frozen at commit c1fd585 and changed since for failing bench runs
and review findings R11, R12 and R14 (commits 3e6a895, 78b9e14 and 5095eca,
each with its reason). At commit 5095eca it synthesizes to 75,261 cells and
12 macros, 10,976 um2 of standard cells, in a core of 254.0 x 158.5 um at
46% starting utilization. It is about 50% above the planned 50,000 cells;
`runs/synthesis_first.rst` gives the cause. The guaranteed minimum, the
launch-miss flag and revision B are not started.

## Targets and results

Figures are from the second whole run (layout of commit 5095eca) unless the
row names another run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock 937.5 MHz, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | setup >= 0 | +31.0 ps | whole run, 5095eca |
| Hold at FF, 8 ps uncertainty | hold >= 0 | +6.3 ps | whole run, 5095eca |
| AXI4-Lite clock 468.75 MHz, related to the core clock | timed together | met in the same run | whole run, 5095eca |
| Scan shift at 100 MHz, 16 chains | every chain shifts | 16 chains pass | `make scan-shift`, 5095eca |
| Port budgets from the mean clock arrival | as the limits | met; port skew 13.3 ps | whole run, 5095eca |
| Aspect 1.6:1, 46% starting utilization | 1.6, 46% | 1.60, 46%; 52.0% routed | whole run, 5095eca |
| Routing M1 to M7 | no layer above M7 | M2 to M7 used, 0 router violations | whole run, 5095eca |
| SLVT share | at most 32% of cells | 4.2% routed (6.8% synthesized) | stage report, 5095eca |
| Static IR drop per rail | at most 2% | 1.10% | whole run, 5095eca |
| Idle standard-cell power | at most 16% of full load | **82.05% (missed)**; 50.1% on a trial with inferred clock gates | `make idle-power`, 5095eca; `runs/clock_gating_trial.rst` |
| Clock trees balanced to one mean | within 30 ps | 7.6 ps at SS, 8.7 ps at FF | `make clock-balance`, 5095eca |
| Enqueue and transmit per cycle | 1.0 each | 1.0 and 1.0 | bench workload, whole run |
| Release of an idle port | at most 8 cycles | 7 cycles | bench, whole run |
| Admission in one cycle, 60 ps kept for the late change (R9) | 60 ps at the admit decision | **47.7 ps (missed)** | `scripts/admit_slack.tcl`, 5095eca |
| Size | about 50,000 cells, 12 macros | 75,261 cells, 12 macros | `make synth`, 5095eca |
| Coverage | 90% of lines and branches | 99.58% and 99.19% | whole run |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 16 of 20 | `--only` run on the bench of 7b319a0; whole run 24 of 30 |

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
| `make finish` | Layout to `build/cqm/final.def` and `final.gds`; each stage is redone only when its inputs change |
| `make views` | Hand-off views in `build/cqm/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/cqm.toml` and the project's own checks |
| `make checks` | The project's own checks: four-state reset, scan shift, idle power, clock balance |
| `make eco` | Timing repair on the routed layout: extraction, setup sizing and hold buffers, routing of the touched nets again |

Open items stand in [signoff/pending](signoff/pending) with their figures.
