# Suwon-DFU

Suwon-DFU is the decimal floating-point unit of one core of an eight-core server processor. It executes decimal64 and decimal128 add, subtract, compare, quantize, multiply and divide in IEEE 754-2008 densely packed decimal, bit-exact against its reference model under eight rounding attributes, and holds the core's 128 physical decimal registers for two SMT threads in six 64x64 register-file macros. It is built as one flat ASAP7 macro, top and sign-off level `dfu`, for 960 MHz at the slow corner.

![Routed layout, cells coloured by unit: register file blue, multiplier/divider orange, add pipeline green, sequencer magenta, AXI yellow, macros outlined in red](doc/img/layout.png)

The picture is drawn by `flow/draw_layout.py` from the database named under it in the status table.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, section Floorplan). The flow runs from RTL to a routed, filled GDS (`make final`), and `make signoff` runs the sign-off command and the project's own checks on it. Every miss stands in `signoff/pending` with its figure and cause.

Figures come from `signoff run signoff/dfu.toml` (signoff 1.6d) on two databases of the flow (records in `runs/`): run 05, routed and filled before the `eco` and `leakage` stages (flow of commit baaa7e8), and run 06, after the `eco` stage of commit f0c0ada . Both runs end SIGNOFF FAIL with 26 checks passing; `slack` and `electrical` fail. The layout picture is of run 05.

| Target (specification) | Run 05, before the ECO | Run 06, after the ECO |
|---|---|---|
| function: bit-exact against the model | bench 15 of 15, gatesim 22 of 22 | the same |
| coverage: 90% lines and branches | 100% lines, 98.9% branches (also in CI) | the same |
| mutants: 85% of 30, 70% of 20 in control | 100%, 100% | the same |
| equivalence, RTL match, structure, crossings | pass (scan compared with scan_en = 0) | pass |
| add interval 1; (I - 1) x D below 16 and 34; divide 2 cycles a digit | 1.0; 14 and 32 at D = 2; 2.0 | the same |
| about 48,000 placed cells; synthesized at most 1.5 x 96,000 | 96,876 placed (missed); 83,279 logic cells | 96,922 placed |
| setup at SS, 1041.6 ps | **-22.7 ps**, 43 endpoints, -392.7 ps in all | **-36.3 ps**, 12 endpoints, -67 ps in all |
| hold at FF (and TT) | **-1.2 ps** on one macro write-data pin | **-8.3 ps** (TT -3.3 ps) on one scan-in pin |
| shift mode, 10 ns | setup +5.33 ns, hold as in func | setup +5.32 ns, hold as in func |
| slew, capacitance, fanout | **52 pins** over 320 ps at SS | **34 pins** over 320 ps at SS |
| clock slew at TT under 60 ps; port registers near the mean | 43.3 ps; port skew 42.7 ps, clock skew 74.4 ps | 43.9 ps; 40.9 ps, 73.7 ps |
| utilization 54%, aspect 1.4 to 1 | 54.0%, 1.400 placed (run 04); 57.2% after the tree and repairs | 57.2% |
| die | 186.138 x 134.19 um (24,978 um2), core 181.818 x 129.87 um | the same |
| routing on M1 to M7, every third M7 track free | 0 router violations, no open or short; no shape on the 970 reserved tracks (own check) | 0 router violations |
| DRC, LVS | 0 violations (markers of stock-block rules aside), LVS pass | the same |
| static IR drop within 2% at SS, 1.5 mW a macro | 12.58 mV, 1.996% (estimate: typical-only macro view) | 12.58 mV, 1.997% |
| power on the workload, SS | 49.1 mW, 40.9 mW of it in the macros' typical-only view (estimate), leakage 2.70 mW | 49.1 mW, leakage 2.70 mW |
| Vt mix: SLVT at most 35%, RVT at least 30% | 29.1% SLVT, 8.9% LVT, 62.0% RVT (own Vt count) | before the leakage stage |

The `leakage` stage then ran on run 06 (4.7% SLVT, 10.0% LVT, 85.3% RVT by the own Vt count). Sign-off of that final database, recorded in `runs/signoff.csv`: setup -36.3 ps at SS on 17 endpoints (-130 ps in all), hold -8.6 ps at FF on 2 endpoints, 60 slew pins at SS, 26 checks passing. The own checks passed on it (Vt count, M7 reservation, scan shift through 16 chains, four-state reset).

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, which judges every target it measures), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `scripts/install_deps.sh` installs the Debian packages that the scripts call and checks that the rest are present.

The test command is `make ci`. It runs the reference model's self-test, `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants,goals` (coverage is part of CI from RTL freeze on; the throughput goals are formulas of the bench figures), the MUL_DIGITS 2 and 8 simulation, the four-state reset simulation, the flow through global placement and scan stitching (`make ci-place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the stitched database, then legalization (`make place`) and the floorplan check with its bad inputs on the placed database. A clean clone of commit d246540 passed every check in about 33 minutes at 4 threads. It ends with `N passed, M failed`. `.ci/run` installs the Debian packages (`scripts/install_deps.sh`) and calls it.

Flow targets, in order: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `stitch`, `place`, `cts`, `route`, `eco`, `leakage`, `fill`, `final` (GDS), `views` (Liberty per corner, LEF, netlist). Each stage saves its database under `build/dfu/` and is redone only when the content of its inputs changes. `build/` may be a link to a cache folder. `THREADS` sets the thread count (default 8); results repeat exactly only at a fixed count.

`make signoff` rebuilds every stage that is out of date, from a clean checkout all the way to GDS, then runs `signoff run signoff/dfu.toml` and the project's own checks: the floorplan check on the placed database (utilization, aspect ratio, halos, pin edges, macro orientation, scan flops, routing layers, M7 reservation), the scan shift simulation through all 16 chains of the final netlist, the four-state reset simulation of the final netlist, the Vt count, the check that no shape of the block lies on a reserved M7 track, and `scripts/own_check_faults.sh`, which feeds each own check a bad input that it must fail. It takes a few hours, so it runs outside CI.

`dfu` is the only level, with no hardened partition, so there is no flat timing across levels to check.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, sizes and budgets.
- `doc/interface.rst`: everything seen at the ports and AXI registers, to the cycle.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Each miss of the last sign-off run stands in `signoff/pending`.

- Timing is not closed. The ECO round (run 06) cut the setup miss from -392.7 to -67 ps in all but left -36.3 ps at the worst endpoint and a -8.3 ps hold miss, because routing the whole design again moved the repaired wires. A round that keeps the untouched wires is needed; the first such attempt stopped at 1.7 million router violations, and its cause is not found.
- 34 slew pins at SS after the ECO.
- Size: about 96,900 placed cells against the planned 48,000. The register file's bypass muxes and the multiplier's carry-save tree are the largest parts.
- The unit regions of the floorplan are not fenced, and the placer spreads the multiplier/divider into the spine (see the picture).
- The IR drop of 1.997% leaves 0.02 mV of margin, and rests on the macro's typical-only view.
- The hand-off views (`make views`) were not built; the abstract LEF is written with its occupied layers bloated, which would cover the reserved M7 tracks.
- `make signoff` was not run in one piece from a clean checkout; its stages ran as `make final` (runs 04 to 06), with the sign-off command and the own checks run on the results.
