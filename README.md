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

The block is **not signed off**. The RTL changed after the last whole
`signoff run`, and the layout of the changed RTL has not yet had one:

- Each unit now sits behind a clock gate directly below the root of the
  clock tree, the bitmaps are 16-bit words with word enables, and 270
  registers run on the free clock (`runs/clock_gating_rtl.rst`). On its
  routed layout (commit 9a5b267) idle power is 17.47% of full load against
  16%, and the clock tree balance, the admission reserve and routed timing
  are met (`runs/idle_power_third.rst`). Idle power stays in
  `signoff/pending`.
- Review finding R13 is fixed: a port whose releases fall 128 slots behind
  its events, or whose time of day steps by 128 slots or more, realigns its
  base time by whole multiples of 128 slots instead of stopping (commit
  cdcb789). The committed run `+test=review_behind` fails on the RTL before
  the fix and passes after it (`runs/review_behind.rst`).
- The bench runs in 73 s instead of 826 s in the sign-off's bench check,
  with every case and check kept (`runs/bench_time.rst`).

The last whole run, the fifth (HEAD and layout at commit 439d7eb, recorded in
`runs/signoff.csv`), ended SIGNOFF PASS with 28 checks passed and six not
applicable (`runs/signoff_full5.rst`), on the RTL before these changes, with
idle power at 82.20% and R13 open. The figures in the table below are from
that run unless a row names another.

The locked limits also hold the outline at RTL freeze as a goal, a die of at
most 41,930 um2. The die is 257.8 x 162.6 um, 41,918 um2, and the gated RTL
keeps 46% starting utilization in it: it synthesizes to 67,901 standard
cells and 12 macros, down from 75,674.

Not in `signoff/pending`, because the mutation check passes: six mutants
survived the fifth run. Reading the RTL (not a proof) shows that four of them
change no output and two only move the cycles of descriptor-bank reads, which
the specification does not bound. `runs/signoff_full5.rst` lists them.

The guaranteed minimum and the launch-miss flag are revision B's two ECOs.
The guaranteed minimum was built as ECO 1 on the routed layout of the earlier
revision A (commit 439d7eb): 259 cells added and 5 removed, and the sign-off
checks run on it so far pass (`runs/eco1.rst`). It has not yet been applied
to the gated revision A.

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
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/cqm.toml` and the project's own checks; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make eco1` | ECO 1, the guaranteed minimum: patches from `eco/eco1` applied to copies in `build/eco1`, their synthesis, `flow/eco1.tcl` on revision A's routed database, the finished layout and its equivalence to the patched RTL |
| `make eco1-checks` | Scan shift through every chain of the ECO 1 layout |
| `make eco1-signoff` | `make eco1`, its checks and `signoff run signoff/cqm_eco1.toml` |
| `make checks` | The project's own checks: four-state reset, scan shift, idle power, clock balance |
| `make eco` | Timing repair on the routed layout: extraction, setup sizing and hold buffers, the admission reserve of review finding R9, routing of the touched nets again |

Open items stand in [signoff/pending](signoff/pending) with their figures.
