# Suwon-DFU

Suwon-DFU is the decimal floating-point unit of one core of an eight-core server processor. It executes decimal64 and decimal128 add, subtract, compare, quantize, multiply and divide in IEEE 754-2008 densely packed decimal, bit-exact against its reference model under eight rounding attributes, and holds the core's 128 physical decimal registers for two SMT threads in six 64x64 register-file macros. It is built as one flat ASAP7 macro, top and sign-off level `dfu`, for 960 MHz at the slow corner.

![Routed layout, cells coloured by unit: register file blue, multiplier/divider orange, add pipeline green, sequencer magenta, AXI yellow, macros outlined in red](doc/img/layout.png)

The picture is drawn by `flow/draw_layout.py` from the database named under it in the status table.

## Status

The design is **signed off**: `signoff run signoff/dfu.toml -j 12 --record` on the final database of commit 7ccf4c3 ended `SIGNOFF PASS dfu: 28 passed` (signoff 1.6d), with `signoff/pending` empty. The RTL is frozen (see the specification, section Floorplan). `make signoff` rebuilt every stage from an empty build folder to a routed, filled GDS and ran the sign-off command and the project's own checks on it (run 07, record in `runs/`); the speed stage after leakage recovery then met setup and slew without new routing. `signoff/pending` is empty. The picture is of run 07's first final database; the speed stage after it changed flavours only.

Figures of run 07 come from `signoff run signoff/dfu.toml -j 12 --record` (signoff 1.6d) on the final database of commit 7ccf4c3, recorded in `runs/signoff.csv`; run 05 (commit baaa7e8) is the first routed database, for comparison.

| Target (specification) | Run 05, first route | Run 07, final database |
|---|---|---|
| function: bit-exact against the model | bench 15 of 15, gatesim 22 of 22 | the same |
| coverage: 90% lines and branches | 100% lines, 98.9% branches (also in CI) | the same |
| mutants: 85% of 30, 70% of 20 in control | 100%, 100% | pass |
| equivalence, RTL match, structure, crossings | pass (scan compared with scan_en = 0) | pass |
| add interval 1; (I - 1) x D below 16 and 34; divide 2 cycles a digit | 1.0; 14 and 32 at D = 2; 2.0 | the same |
| about 48,000 placed cells; synthesized at most 1.5 x 96,000 | 96,876 placed (missed); 83,279 logic cells | 97,163 placed (missed); 83,279 logic cells |
| setup at SS, 1041.6 ps | **-22.7 ps**, 43 endpoints, -392.7 ps in all | met: +5.0 ps; TT +154.7 ps, FF +223.2 ps (-19.9 ps on 5 input-port paths before the speed stage) |
| hold at SS, TT, FF | **-1.2 ps** at FF on one macro write-data pin | met: SS +20.9 ps, TT +12.8 ps, FF +7.2 ps |
| shift mode, 10 ns | setup +5.33 ns, hold as in func | setup +5.10 ns, hold as in func |
| slew, capacitance, fanout | **52 pins** over 320 ps at SS | none (8 pins, worst 322.6 ps, before the speed stage's slew step) |
| clock slew at TT under 60 ps; port registers near the mean | 43.3 ps; port skew 42.7 ps, clock skew 74.4 ps | 42.9 ps; port skew 43.2 ps, clock skew 74.5 ps |
| utilization 54%, aspect 1.4 to 1 | 54.0%, 1.400 placed (run 04); 57.2% after the tree and repairs | 54.0%, 1.400 placed; 57.3% final |
| die | 186.138 x 134.19 um (24,978 um2), core 181.818 x 129.87 um | the same |
| routing on M1 to M7, every third M7 track free | 0 router violations; no shape on the 970 reserved tracks (own check) | the same; the abstract LEF keeps the 970 tracks open (own check) |
| DRC, LVS | 0 violations (markers of stock-block rules aside), LVS pass | the same |
| static IR drop within 2% at SS, 1.5 mW a macro | 12.58 mV, 1.996% (estimate: typical-only macro view) | 12.53 mV, 1.99% (estimate) |
| power on the workload, SS | 49.1 mW, 40.9 mW of it in the macros' typical-only view (estimate), leakage 2.70 mW | 47.4 mW, 40.9 mW in the macros (estimate), leakage 1.30 mW |
| Vt mix: SLVT at most 35%, RVT at least 30% | 29.1% SLVT, 8.9% LVT, 62.0% RVT (own Vt count) | 4.4% SLVT, 9.8% LVT, 85.8% RVT (own Vt count) |

The own checks passed on run 07's databases: floorplan check on the placed database, scan shift through all 16 chains and the four-state reset simulation of the final netlist, Vt count, M7 reservation of the routed database and of the abstract LEF, and each check's bad input failing.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, which judges every target it measures), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `scripts/install_deps.sh` installs the Debian packages that the scripts call and checks that the rest are present.

The test command is `make ci`. It runs the reference model's self-test, the MUL_DIGITS 2 and 8 simulation, the four-state reset simulation, the flow through global placement and scan stitching (`make ci-place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the stitched database, then legalization (`make place`) and the floorplan check with its bad inputs on the placed database. Last, `signoff run signoff/dfu.toml -D database=4_place.odb --only lock,design,bench,coverage,mutants,placement,goals` runs the testbench, coverage and mutants on the RTL and judges the goals: the throughput formulas of the bench figures and the die area of the legalized database, which the placement check measures. It ends with `N passed, M failed`. `.ci/run` installs the Debian packages (`scripts/install_deps.sh`) and calls it. A clean clone of commit 295dc7f passed every check (10 of 10) with an empty HOME in about 35 minutes at 3 threads.

Flow targets, in order: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `stitch`, `place`, `cts`, `route`, `eco`, `leakage`, `speed`, `fill`, `final` (GDS) and `views`. Each stage saves its database under `build/dfu/` and is redone only when the content of its inputs changes. `build/` may be a link to a cache folder. `THREADS` sets the thread count (default 8); results repeat exactly only at a fixed count.

Every stage on the routed database opens it the way sign-off does, with the extracted parasitics of each corner read before the SDC, whose port budgets count from the clock arrivals at the time it is read. The `eco` stage repairs timing and slew on the route stage's extraction, legalizes the new cells around locked ones and routes the changed nets again (`flow/eco.tcl`, `flow/eco_route.sh`). It first tries to keep every other wire; where the router stops on a kept net's pin without an access point (DRT-1231) it unroutes that net and tries once more, and then routes every net again from the kept guides. `flow/eco_close.tcl` then moves the cells of setup paths under 5 ps and the drivers of pins over the slew limit to SLVT, so `6_eco.odb` is the closed database. The `leakage` stage only swaps flavours and keeps closure, and the `speed` stage repeats the SLVT step for anything that the recovery left.

`make signoff` rebuilds every stage that is out of date, from a clean checkout all the way to GDS. It then runs sign-off's timing and electrical checks on the closed database of the eco stage (`-D database=6_eco.odb --only corners,parasitics,slack,electrical,clocks`, into `build/signoff-eco`), the full `signoff run signoff/dfu.toml` on the final database (its `[frozen]` check compares it with `6_eco.odb`), and the project's own checks: the comparison of the flow's 20 worst setup endpoints at SS and hold endpoints at FF with sign-off's slack (`scripts/compare_slack.py`, 2 ps), on both databases; the floorplan check on the placed database (utilization, aspect ratio, halos, pin edges, macro orientation, scan flops, routing layers, M7 reservation); the scan shift simulation through all 16 chains and the four-state reset simulation of the final netlist; the Vt count; the check that no shape of the block lies on a reserved M7 track; and `scripts/own_check_faults.sh`, which feeds each own check a bad input that it must fail. It takes about four hours at 12 threads (run 07: route 2.1 h, eco 1.4 h), so it runs outside CI. `SIGNOFF_ARGS` passes options to the sign-off command, such as `-j 12 --record` or `--release`.

`make views` writes the hand-off views into `build/dfu/views`: GDS, netlist, abstract LEF with the reserved M7 tracks open, Liberty and SPEF for SS and FF (one corner a session, without driving cells), the SDC of each mode written as plain commands and read back on its own, the clock insertion delays, and the Vt-count report. `doc/integration.rst` describes them for the chip team.

`dfu` is the only level, with no hardened partition, so there is no flat timing across levels to check.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, sizes and budgets.
- `doc/interface.rst`: everything seen at the ports and AXI registers, to the cycle.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: the hand-off views, pins, clocks, budgets, power and limits for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

`signoff/pending` is empty. What is left:

- Margins are thin: setup +5.0 ps at SS and hold +7.2 ps at FF; the IR drop of 1.99% leaves 0.07 mV and rests on the macro's typical-only view.
- The eco and leakage stages read the SDC before the parasitics, so their port budgets count from clock arrivals without the clock wires and they read input-port paths about 25 ps better than sign-off; only the speed stage reads the SPEF first. Their repairs should read it first too.
- The eco stage's detailed route, from the kept guides, loses about 25 ps of the repair's estimated margin; the speed stages win it back without new routing.
- The leakage stage and flow/clock_network.tcl hold the same clock-trace procedure; the leakage stage should source the shared file when it is next changed (its content hash would redo the stage).
- Size: about 97,200 placed cells against the planned 48,000. The register file's bypass muxes and the multiplier's carry-save tree are the largest parts.
- The unit regions of the floorplan are not fenced, and the placer spreads the multiplier/divider into the spine (see the picture).
- Run 07 began at commit 8b9ed14; the eco, leakage and views scripts of later commits were pulled into the same clone before those stages ran, and the speed stage was added at the end, so the stages before each pull hash the same at commit 7ccf4c3; the whole chain has not yet run in one piece at that commit.
