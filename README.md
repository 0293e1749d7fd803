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

The design is **not signed off**. The first whole `signoff run` (commit
a75ba22, layout of commit 170bf48, 60 minutes) ended SIGNOFF FAIL with 25
checks passed: bench, coverage, gate-level simulation, equivalence, routing,
DRC, LVS, power, IR drop, slack in both modes at every corner, clocks and
electrical rules all pass. It failed four: mutants (20 of 30 caught, 85%
needed), structure and SDC (both since answered in the configuration, with
reasons) and the run record (no recorded run yet). Two targets that the
command does not measure are missed: idle power and the balance of the two
clock trees. Every miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit c1fd585 (see the specification's Status section):
71,808 cells and 12 macros after synthesis, 12,766 um2 of standard cells in a
core of 250.8 x 156.6 um. It is about 44% above the planned 50,000 cells at
the smallest prefetch depth; `runs/synthesis_first.rst` gives the cause.
The two late changes (guaranteed minimum, launch-miss flag) are not started.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock 937.5 MHz, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | setup >= 0 | +39.2 ps | whole run, a75ba22 |
| Hold at FF, 8 ps uncertainty | hold >= 0 | +9.0 ps | whole run, a75ba22 |
| AXI4-Lite clock 468.75 MHz, related to the core clock | timed together | met in the same run | whole run, a75ba22 |
| Scan shift at 100 MHz, 16 chains | every chain shifts | 16 chains of 1,056 to 1,057 flops pass | `make scan-shift`, layout 170bf48 |
| Port budgets from the mean clock arrival | as the limits | met; port skew 13.2 ps | whole run, a75ba22 |
| Aspect 1.6:1, 46% starting utilization | 1.6, 46% | 1.60, 46.1%; 52.2% routed | `make check-floorplan`, 170bf48 |
| Pin edges as planned | west, east, north, south | as planned | `make check-floorplan`, 170bf48 |
| Routing M1 to M7 | no layer above M7 | M2 to M7 used | whole run, a75ba22 |
| SLVT share | at most 32% of cells | 0.8% routed (4.4% synthesized) | stage report, 170bf48 |
| Static IR drop per rail | at most 2% | 0.99% | whole run, a75ba22 |
| Idle standard-cell power | at most 16% of full load | **86.1% (missed)** | `make idle-power`, layout 170bf48 |
| Clock trees balanced to one mean | within 30 ps | **42.8 ps (missed)** at SS; 27.2 ps at FF | `make clock-balance`, 170bf48 |
| Enqueue and transmit per cycle | 1.0 each | 1.0 and 1.0 | bench workload, whole run, a75ba22 |
| Release of an idle port | at most 8 cycles | 7 cycles | bench, whole run, a75ba22 |
| Admission in one cycle, slack kept for the late change | 60 ps at the admit decision | 124.1 ps | `scripts/admit_slack.tcl`, layout 170bf48 |
| Size | about 50,000 cells, 12 macros | 71,808 cells, 12 macros | `make synth`, c1fd585 |
| Coverage | 90% of lines and branches | 99.4% and 99.0% | `--only coverage`, testbench of 67910c6 (99.2% and 98.7% in the whole run) |
| Mutants | 26 of 30, 14 of 20 in control | **24 of 30 (missed)**, 16 of 20 | `--only mutants` on the testbench of 67910c6 (20 of 30 in the whole run) |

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

Open items stand in [signoff/pending](signoff/pending) with their figures.
