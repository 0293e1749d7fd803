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

The block is **not signed off**, because idle power misses its target.
The seventh whole run, `make signoff` from a fresh clone with an empty
`build/` (HEAD at commit acf0df0, recorded in `runs/signoff.csv`), ended
SIGNOFF PASS with 28 checks passed and six not applicable
(`runs/signoff_full6.rst`). Of the project's own checks in the same run, the
four-state reset on the RTL, the synthesized and the routed netlists, scan
shift through all 16 chains, the clock balance and the admission reserve
passed, and idle power failed at 17.16% of full load against 16%. The
layout picture above is that run's layout.

- Each unit sits behind a clock gate directly below the root of the clock
  tree, the bitmaps are 16-bit words with word enables, and 270 registers run
  on the free clock (`runs/clock_gating_rtl.rst`). This third attempt took
  idle power from 82.20% to 17.16%. The rest is clock tree buffers that run
  on every edge, and the gates of the gate engine and the list update, which
  each gate event opens for 7 to 8 cycles (`runs/idle_power_third.rst`).
  Idle power stays in `signoff/pending`.
- Review finding R13 is fixed: a port whose releases fall 128 slots behind
  its events, or whose time of day steps by 128 slots or more, moves its base
  time by whole multiples of 128 slots instead of stopping (commit cdcb789).
  The committed run `+test=review_behind` fails on the RTL before the fix and
  passes after it (`runs/review_behind.rst`).
- The bench builds and runs in 73 s instead of 826 s in the sign-off's bench
  check, with every case and check kept (`runs/bench_time.rst`), and CI took
  6 min 30 s from a fresh clone of commit bf94171, with an empty `HOME`.

The locked limits hold the outline at RTL freeze as a goal, a die of at most
41,930 um2. The gated RTL synthesizes to 67,901 standard cells and 12 macros
(75,674 before), and at 46% starting utilization its die is 254.6 x 160.6 um,
40,887 um2.

Five mutants survived the seventh run, two of them in the realignment and the
slot advance of the gate engine; `runs/signoff_full6.rst` lists them. The
mutation check passes with 27 of 30 and 17 of 20 caught. The bench passes in
the simulator that the sign-off command uses. The project's own simulator
(see `tools/`), which the idle power check uses for its two runs, failed
`review_schedules` on the RTL of commit 8fbfece and `release_latency` on that
of 439d7eb; the cause is not yet traced.

Revision B's two ECOs, the guaranteed minimum and the launch-miss flag, are
written as patches in `eco/` and scripts on the routed database
(`runs/eco1.rst`, `runs/eco2.rst`). Each was tried on the routed layout of
the earlier revision A (commit 439d7eb), within 300 instances, proved
equivalent to its patched RTL, with scan shift and the `--only` sign-off
checks listed in its record passing. Neither has been applied to the gated
revision A or had a whole run, and ECO 2 has not been applied after ECO 1.

## Targets and results

Figures are from the seventh whole run, `make signoff` from a fresh clone
(HEAD and layout at commit acf0df0), unless the row names another run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock 937.5 MHz, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | setup >= 0 | +31.3 ps | whole run, acf0df0 |
| Hold at FF, 8 ps uncertainty | hold >= 0 | +8.4 ps | whole run, acf0df0 |
| AXI4-Lite clock 468.75 MHz, related to the core clock | timed together | met in the same run | whole run, acf0df0 |
| Scan shift at 100 MHz, 16 chains | every chain shifts | 16 chains pass; shift setup +4.74 ns | `make scan-shift` and whole run, acf0df0 |
| Port budgets from the mean clock arrival | as the limits | met; port skew 20.9 ps | whole run, acf0df0 |
| Outline at RTL freeze | die at most 41,930 um2 | 40,887 um2 (254.6 x 160.6 um) | whole run, acf0df0 |
| Aspect 1.6:1, 46% starting utilization | 1.6, 46% | 1.60, 46%; 54.2% routed | whole run, acf0df0 |
| Routing M1 to M7 | no layer above M7 | M2 to M7 used, 0 router violations | whole run, acf0df0 |
| SLVT share | at most 32% of cells | 10.4% routed (8.8% synthesized) | final DEF and `make synth`, acf0df0 |
| Static IR drop per rail | at most 2% | 0.62% | whole run, acf0df0 |
| Idle standard-cell power | at most 16% of full load | **17.16% (missed)**; 82.20% before the unit clock gates | `make idle-power`, acf0df0; 439d7eb |
| Clock trees balanced to one mean | within 30 ps | axi_clk 7.6 ps below clk at SS, 4.7 ps above at FF | `make clock-balance`, acf0df0 |
| Enqueue and transmit per cycle | 1.0 each | 1.0 and 1.0 | bench workload, whole run |
| Release of an idle port | at most 8 cycles | 7 cycles | bench, whole run |
| Admission in one cycle, 60 ps kept for the late change (R9) | 60 ps at the admit decision | 91.9 ps (27.4 ps before the routed ECO, 74.4 ps after it in its own timing) | `scripts/admit_slack.tcl`, acf0df0 |
| A port that falls 128 slots behind or steps its time of day (R13) | follows its schedule again, every frame sent | passes | `+test=review_behind`, whole run |
| Size | about 50,000 cells, 12 macros | 67,901 standard cells, 12 macros | `make synth`, acf0df0 |
| Coverage | 90% of lines and branches | 99.47% and 99.01% | whole run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 17 of 20 | whole run |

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
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/cqm.toml` and the project's own checks; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make eco1` | ECO 1, the guaranteed minimum: patches from `eco/eco1` applied to copies in `build/eco1`, their synthesis, `flow/eco1.tcl` on revision A's routed database, the finished layout and its equivalence to the patched RTL |
| `make eco1-checks` | Scan shift through every chain of the ECO 1 layout |
| `make eco1-signoff` | `make eco1`, its checks and `signoff run signoff/cqm_eco1.toml` |
| `make eco2-layout` | ECO 2, the launch-miss flag: patches from `eco/eco2` applied to copies in `build/eco2`, and `eco/eco2/launch_miss.tcl` on the routed database named by `ECO2_START` |
| `make eco2-checks` | Equivalence of the ECO 2 layout to its patched RTL, scan shift, and the place of its new registers |
| `make eco2-signoff` | `make eco2-layout`, its checks and `signoff run signoff/cqm_revb.toml` |
| `make checks` | The project's own checks: four-state reset, scan shift, idle power, clock balance |
| `make eco` | Timing repair on the routed layout: extraction, setup sizing and hold buffers, the admission reserve of review finding R9, routing of the touched nets again |

Open items stand in [signoff/pending](signoff/pending) with their figures.
