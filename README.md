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

The block is **not signed off**. The fifth whole `signoff run` (HEAD and
layout at commit 439d7eb, recorded in `runs/signoff.csv`) ended SIGNOFF PASS,
with 28 checks passed and six not applicable (`runs/signoff_full5.rst`), but
the specification also asks for every check of the project's own to pass, and
two items fail: idle power is 82.20% of full load against 16%, and review
finding R13 can stop a port until a core reset. The layout is that of the RTL
of commit 1f4b96a after the routed timing ECO of 439d7eb, and `make finish`
rebuilds it from the committed files. The fourth whole run, on the same layout
before that ECO, passed as well (`runs/signoff_full4.rst`). Bench cases added
after the fifth run (commits c3196d3 and 46bc661) check admission while ports
6 and 12 initialize after a change of S. They catch the survivor at
`cqm_gate.sv` line 188: a run of lock, design, bench, coverage, mutants and
gatesim on commit 46bc661 passed with 27 of 30 and 17 of 20 mutants caught,
and every bench run passed on the synthesized and routed netlists from four
starts (gatesim).

The locked limits now also hold the outline at RTL freeze as a goal, a die
of at most 41,930 um2. The built die, 257.8 x 162.6 um, is 41,918 um2.

These items are open, and each stands in `signoff/pending` with its figure:

- Idle power is 82.20% of full load against 16%. Only the transmit
  selector's 48 clock gates exist; `runs/clock_gating_trial.rst` gives the
  cause and a trial at 50.1%.
- Review finding R13: a port whose releases fall 127 slots behind its events
  can stop at its due entry.

Not in `signoff/pending`, because the mutation check passes: six mutants
survive. Reading the RTL (not a proof) shows that four of them change no
output and two only move the cycles of descriptor-bank reads, which the
specification does not bound. `runs/signoff_full5.rst` lists them.

The RTL was frozen at commit c1fd585 and changed since for failing bench runs,
review findings R11, R12 and R14 (commits 3e6a895, 78b9e14 and 5095eca) and
the cases of a second reading of the plan, C1 to C6 (commits e3211b0 and
1f4b96a, `runs/second_review.rst`). At commit 1f4b96a it synthesizes to
75,674 standard cells and 12 macros, 10,937 um2 of standard cells, in a core
of 253.7 x 158.2 um at 46% starting utilization. That is about 50% above the
planned 50,000 cells; `runs/synthesis_first.rst` gives the cause. The
guaranteed minimum is built as ECO 1 on the routed layout of 439d7eb: 259
cells added and 5 removed, and the sign-off checks run on it so far pass
(`runs/eco1.rst`). The launch-miss flag is not started; the specification
holds its rule and planned tests.

## Targets and results

Figures are from the fifth whole run (commit 439d7eb) unless the row names
another run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock 937.5 MHz, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | setup >= 0 | +33.4 ps | whole run, 439d7eb |
| Hold at FF, 8 ps uncertainty | hold >= 0 | +3.2 ps | whole run, 439d7eb |
| AXI4-Lite clock 468.75 MHz, related to the core clock | timed together | met in the same run | whole run, 439d7eb |
| Scan shift at 100 MHz, 16 chains | every chain shifts | 16 chains pass; shift setup +4.69 ns | `make scan-shift` and whole run, 439d7eb |
| Port budgets from the mean clock arrival | as the limits | met; port skew 16.6 ps | whole run, 439d7eb |
| Aspect 1.6:1, 46% starting utilization | 1.6, 46% | 1.60, 46%; 52.0% routed | whole run, 439d7eb |
| Routing M1 to M7 | no layer above M7 | M2 to M7 used, 0 router violations | whole run, 439d7eb |
| SLVT share | at most 32% of cells | 4.8% routed (8.8% synthesized) | final DEF and `make synth`, 439d7eb |
| Static IR drop per rail | at most 2% | 0.98% | whole run, 439d7eb |
| Idle standard-cell power | at most 16% of full load | **82.20% (missed)**; 50.1% on a trial with inferred clock gates | `make idle-power`, 439d7eb; `runs/clock_gating_trial.rst` |
| Clock trees balanced to one mean | within 30 ps | axi_clk 3.5 ps below clk at SS, 5.2 ps above at FF | `make clock-balance`, 439d7eb |
| Enqueue and transmit per cycle | 1.0 each | 1.0 and 1.0 | bench workload, whole run |
| Release of an idle port | at most 8 cycles | 7 cycles | bench, whole run |
| Admission in one cycle, 60 ps kept for the late change (R9) | 60 ps at the admit decision | 93.5 ps (35.4 ps before the routed ECO) | `scripts/admit_slack.tcl`, 439d7eb |
| Size | about 50,000 cells, 12 macros | 75,674 standard cells, 12 macros | `make synth`, 1f4b96a |
| Coverage | 90% of lines and branches | 99.44% and 98.99% | whole run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 17 of 20 (16 of 20 in the whole run) | `--only` run on 46bc661; whole run, 439d7eb |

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
| `make eco` | Timing repair on the routed layout: extraction, setup sizing and hold buffers, the admission reserve of review finding R9, routing of the touched nets again |
| `make eco1` | ECO 1, the guaranteed minimum: patches from `eco/eco1` applied to copies in `build/eco1`, their synthesis, `flow/eco1.tcl` on revision A's routed database, the finished layout and its equivalence to the patched RTL |
| `make eco1-checks` | Scan shift through every chain of the ECO 1 layout |
| `make eco1-signoff` | `make eco1`, its checks and `signoff run signoff/cqm_eco1.toml` |

Open items stand in [signoff/pending](signoff/pending) with their figures.
