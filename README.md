# Suwon-DFU

Suwon-DFU is the decimal floating-point unit of one core of an eight-core server processor. It executes decimal64 and decimal128 add, subtract, compare, quantize, multiply and divide in IEEE 754-2008 densely packed decimal, bit-exact against its reference model under eight rounding attributes, and holds the core's 128 physical decimal registers for two SMT threads in six 64x64 register-file macros. It is built as one flat ASAP7 macro, top and sign-off level `dfu`, for 960 MHz at the slow corner.

![Routed layout, cells coloured by unit: register file blue, multiplier/divider orange, add pipeline green, sequencer magenta, AXI yellow, macros outlined in red](doc/img/layout.png)

The picture is drawn by `flow/draw_layout.py` from the database named under it in the status table.

## Status

The design is **signed off** at commit 8f219f6: `make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"` in a clean clone, from an empty build folder and without a pause, rebuilt every stage to a routed, filled GDS and ended `SIGNOFF PASS dfu: 29 passed` (signoff 1.6d), with every own check passing and `signoff/pending` empty (run 08, record in `runs/`). Before the Vt recovery, sign-off's timing and electrical checks on the eco stage's database passed (corners, parasitics, slack, electrical and clocks: setup SS +8.9 ps, hold FF +8.4 ps, no slew, capacitance or fanout violation), and the flow's slack equalled sign-off's on the 20 worst setup endpoints at SS and hold endpoints at FF within 0.1 ps on that database and 0.0 ps on the final one. The `[frozen]` check found the Vt recovery and speed stages resized 30,025 cells and added, removed or moved none, with no net rerouted. The RTL is frozen (see the specification, section Floorplan). The picture is of run 08's final database.

Release 1.1 is in progress and not released. Commit 9837e91 and later change the constraints, the clock tree, the scan order, the route stage and the eco stage, and add the hold-buffer and crossing checks. The constraints add inter-clock uncertainty for a 20 ps offset between the clock pins and for the root buffers' spread over the pins' transition band. The clock tree puts a root buffer at each clock pin, places the macro clock taps before the mean register arrival, chooses the `aclk` balance from the crossing slacks at SS and FF, and places leaf delays at the leaf buffers' inputs. The scan chains stay within clock-gate domains and are walked nearest to nearest. The route stage repairs slew again after the timing repair. The eco stage tries flavour swaps first, drops the incremental route attempts, balances the routed `clk` tree at its leaves, repairs with a fanout limit of 48, and swaps flavours for hold after its route.

Run 10 built the release 1.1 flow from an empty build folder: every stage at commit 1a40786, then the eco stage and later at 466ca94, after the first eco database had 53 pins over the slew limit on a 111-load net. Sign-off of the final database ended `SIGNOFF PASS dfu: 28 passed` (signoff 1.6d). Setup was +5.0 ps at SS and hold +5.4 ps at FF. The build has 1,406 hold buffers against release 1.0's 4,274, and power is 47.5 mW with 1.28 mW of leakage. Every own check passed except the crossing check, which missed by 0.33 ps in the ideal-edge cases with one pin at each end of the band. The clock skew is 84.1 ps, above release 1.0's 73.3 ps. Run 10 is therefore not the release. An eco trial on run 10's routed database, with a clock balance at the tree's leaves and a setup margin for the crossings (commits 1c0e256 and 9387fa6), brought sign-off's clock skew to 60.0 ps. It left hold, slew and clock-slew misses, which run 11 below does not have. Record in `runs/10_release_1_1_build.rst`. Run 09 was the earlier trial, in `runs/09_release_1_1_trial.rst`.

Run 11 ran `make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"` from an empty build folder: the stages through `route` at commit 667720c, then the eco stage and later at 630e3af, which changes only inputs of the eco stage. There the clock balance keeps each register on a driver sized for its loads, the repair's fanout limit is 48, and cells of hold paths move one flavour slower after the route where setup allows. The stages through `route` gave the same timing figures as run 10. Sign-off of the final database ended `SIGNOFF PASS dfu: 29 passed` (signoff 1.6d), and every own check passed, the crossing check included (worst setup +9.65 ps and hold +4.39 ps on the final database). Setup is +5.0 ps at SS. Hold is +21.1 ps at SS, +9.9 ps at TT and +2.8 ps at FF. No pin is over the slew limit (worst 316.6 ps at SS against 320 ps). The worst register clock slew at TT is 50.4 ps, and the clock skew is 68.5 ps (run 10: 84.1 ps, release 1.0: 73.3 ps). The build has 1,423 hold buffers, and power is 47.6 mW with 1.34 mW of leakage. Run 11 is not a release: it did not run at one commit, no run with `--release` compared it, and its views were not written, so the integration notes still describe release 1.0. Record in `runs/11_eco_closure.rst`; its final database is pictured in `runs/img/11_final.png`.

## Release 1.0

Version 1.0 hands the block over with the figures of run 08 (commit 8f219f6): the Vt-recovered, routed and filled database signed off at `dfu`, and `make views` for the GDS, abstract LEF, Liberty and SPEF at SS and FF, the final netlist, the SDC of each mode and the Vt-count report, described in `doc/integration.rst`. No input of a flow stage and no sign-off configuration has changed since commit 8f219f6, so `make signoff` at the release commit finds every stage up to date by content and repeats the checks; `runs/signoff.csv` at that commit holds run 08's record, which a run with `--release` is compared with, and the own Vt count now sets taps, fill and macros apart. The file now holds run 11's record, the build of the current flow, which sign-off compares every later run with unless it records. `make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --release"` in a clean clone of the release commit ac4a137, with a copy of run 08's build folder, found every stage up to date and ended `SIGNOFF PASS dfu: 30 passed` with the record check comparing 33 figures with `runs/signoff.csv`, and every own check passing (record in `runs/08_one_commit.rst`). Closed: function, equivalence, timing in both modes at SS, TT and FF on the closed and on the final database, electrical rules, DRC, LVS, IR drop, power, Vt mix, the outline goal and the own checks. Open: the items below.

## Figures

The figures come from run 08 (commit 8f219f6), `signoff run signoff/dfu.toml -j 12 --record` through `make signoff`, recorded in `runs/signoff.csv` at the release commit ac4a137; run 07 is the earlier signed-off database, for comparison.

| Target (specification) | Run 08, commit 8f219f6 | Run 07, commit 7ccf4c3 |
|---|---|---|
| function: bit-exact against the model | bench and gatesim pass | the same |
| coverage: 90% lines and branches | 100% lines, 98.9% branches (also in CI) | 100% lines, 98.9% branches |
| mutants: 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% |
| equivalence, RTL match, structure, crossings | pass (scan compared with scan_en = 0) | pass |
| add interval 1; (I - 1) x D below 16 and 34; divide 2 cycles a digit | 1.0; 14 and 32 at D = 2; 2.0 | the same |
| setup at SS, 1041.6 ps | met: SS +5.0 ps, TT +151.3 ps, FF +219.5 ps; eco database before Vt recovery: SS +8.9 ps | met: +5.0 ps; TT +154.7 ps, FF +223.2 ps |
| hold at SS, TT, FF | met: SS +19.7 ps, TT +14.7 ps, FF +8.7 ps (eco database: FF +8.4 ps) | met: SS +20.9 ps, TT +12.8 ps, FF +7.2 ps |
| shift mode, 10 ns | setup +5.09 ns, hold as in func | setup +5.10 ns, hold as in func |
| slew, capacitance, fanout | none at any corner (eco database: none, after one slew driver to SLVT) | none (8 pins before the speed stage) |
| clock slew at TT under 60 ps; port registers near the mean | 43.5 ps; port skew 42.8 ps, clock skew 73.3 ps | 42.9 ps; port skew 43.2 ps, clock skew 74.5 ps |
| static IR drop within 2% at SS, 1.5 mW a macro | 12.53 mV, 1.99% (estimate; each macro at its Liberty power plus 1.5 mW, 40.9 mW for the six, so an upper bound for 1.5 mW a macro) | 12.53 mV, 1.99% (estimate) |
| power on the workload, SS | 47.4 mW, 40.9 mW in the macros (estimate), leakage 1.29 mW | 47.4 mW, 40.9 mW in the macros (estimate), leakage 1.30 mW |
| Vt mix: SLVT at most 35%, RVT at least 30% | 4.1% SLVT (4,007), 10.5% LVT, 85.4% RVT (own Vt count) | 4.4% SLVT, 9.8% LVT, 85.8% RVT |
| size: about 48,000 placed cells (earlier estimate); synthesized at most 1.5 x 96,000 | plan at D = 2: 86,561 cells, 81,259 logic, by unit (specification, section Size); measured 83,279 logic cells synthesized, 97,111 placed | 83,279 logic cells; 97,163 placed |
| utilization 54%, aspect 1.4 to 1 | 54.0%, 1.400 placed; 57.3% final | 54.0%, 1.400 placed; 57.3% final |
| die | 186.138 x 134.19 um (24,978 um2, goal at most 24,980), core 181.818 x 129.87 um | the same |
| routing on M1 to M7, every third M7 track free | 0 router violations; no shape on the 970 reserved tracks (own check) | the same |
| DRC, LVS | 0 violations (markers of stock-block rules aside), LVS pass | the same |

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, which judges every target it measures), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `scripts/install_deps.sh` installs the Debian packages that the scripts call and checks that the rest are present.

The test command is `make ci`. It runs the reference model's self-test, the MUL_DIGITS 2 and 8 simulation, the four-state reset simulation, the flow through global placement and scan stitching (`make ci-place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the stitched database, then legalization (`make place`) and the floorplan check with its bad inputs on the placed database. Last, `signoff run signoff/dfu.toml -D database=4_place.odb --only lock,design,bench,coverage,mutants,placement,goals` runs the testbench, coverage and mutants on the RTL and judges the goals: the throughput formulas of the bench figures and the die area of the legalized database, which the placement check measures. It ends with `N passed, M failed`. `.ci/run` installs the Debian packages (`scripts/install_deps.sh`) and calls it. A clean clone of commit 295dc7f passed every check (10 of 10) with an empty HOME in about 35 minutes at 3 threads.

Flow targets, in order: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `stitch`, `place`, `cts`, `route`, `eco`, `leakage`, `speed`, `fill`, `final` (GDS) and `views`. Each stage saves its database under `build/dfu/` and is redone only when the content of its inputs changes. `build/` may be a link to a cache folder. `THREADS` sets the thread count (default 8); results repeat exactly only at a fixed count. A clean rebuild of release 1.0 on another machine of the same kind repeated run 08 exactly through the repair at global route, and differed slightly from detailed route on (setup at SS after detailed route -22.9 ps against -23.0 ps). The antenna repair in between changed nothing, so the difference arises in `detailed_route`. On this machine, runs of `detailed_route` at 12 and at 8 threads on the same database gave identical results through its first iteration, and a route stage at 3 threads repeated the 12-thread global route's timing (run 10 record). Later iterations were not compared.

Every stage on the routed database opens it the way sign-off does, with the extracted parasitics of each corner read before the SDC, whose port budgets count from the clock arrivals at the time it is read. The `eco` stage closes the routed design on the route stage's extraction (`flow/eco.tcl`). It first measures the `clk` register arrivals at SS. If they spread beyond a window of 25 ps below and 20 ps above their mean, it balances the tree at its leaves (`flow/clock_balance.tcl`), which needs a new route. Leaf delay cells are taken away from late registers, only where the buffer before the cell is at least as strong and then drives at most twice its strength in loads. The smallest buffer that drives early registers within that bound goes in front of them. Otherwise it first tries flavour swaps alone, which keep every footprint and wire: cells of setup paths under 5 ps and drivers of pins over the slew limit go to SLVT, and cells of hold paths under 2 ps go one flavour slower where their setup slack is at least 20 ps. If that leaves setup at 5 ps, hold met and no slew or capacitance violation, `6_eco.odb` is written at once and nothing is routed again. Otherwise the swaps are taken back, and timing and slew are repaired with buffers and resizing, with at most 48 loads on a driver, the new and resized cells are legalized around the locked others, and every net is routed again from the kept guides (`flow/eco_route.sh`). An incremental route that kept the other wires stopped on pins of kept nets without an access point (DRT-1231) in both attempts of run 08, so it is no longer tried. `flow/eco_close.tcl` then moves the cells of setup paths under 5 ps and the drivers of pins over the slew limit to SLVT, and the cells of hold paths under 4 ps one flavour slower where their setup slack is at least 20 ps. The `leakage` stage only swaps flavours and keeps closure, and the `speed` stage repeats the SLVT step for anything that the recovery left. The eco, leakage and speed stages close the paths between `clk` and `aclk` with 8 ps more setup uncertainty than the SDC. That margin covers the root buffers' spread, which the crossing check times at the ends of the clock pins' transition band. The margin is taken off where the flow's slack is compared with sign-off's.

`make signoff` rebuilds every stage that is out of date, from a clean checkout all the way to GDS. It then runs sign-off's timing and electrical checks on the closed database of the eco stage (`-D database=6_eco.odb --only corners,parasitics,slack,electrical,clocks`, into `build/signoff-eco`), the full `signoff run signoff/dfu.toml` on the final database (its `[frozen]` check compares it with `6_eco.odb`), and the project's own checks: the comparison of the flow's 20 worst setup endpoints at SS and hold endpoints at FF with sign-off's slack (`scripts/compare_slack.py`, 2 ps), on both databases; the floorplan check on the placed database (utilization, aspect ratio, halos, pin edges, macro orientation, scan flops, routing layers, M7 reservation); the scan shift simulation through all 16 chains and the four-state reset simulation of the final netlist; the Vt count; the check that no shape of the block lies on a reserved M7 track; the hold-buffer count by class (`scripts/count_hold_buffers.tcl`, which fails above the bound in `flow/settings/hold_buffers.tcl`); the crossing check (`scripts/check_crossings.sh`), which times every path between `clk` and `aclk` at SS and FF on the eco and the final database, once with the SDC's drivers and once for each pair of ends of the clock pins' transition band with ideal edges; and `scripts/own_check_faults.sh`, which feeds each own check a bad input that it must fail. It took 5 h 21 min to reach sign-off at 12 threads in run 08 (route 1.7 h, eco 2.1 h of which 49 minutes were the failed incremental attempts), and about 20 minutes more for the checks, so it runs outside CI. `SIGNOFF_ARGS` passes options to the sign-off command, such as `-j 12 --record` or `--release`.

`make views` writes the hand-off views into `build/dfu/views`: GDS, netlist, abstract LEF with the reserved M7 tracks open, Liberty and SPEF for SS and FF (one corner a session, without driving cells), the SDC of each mode written as plain commands and read back on its own, the clock insertion delays, the Vt-count report, and the figures that the integration notes count from the tree (`scripts/integration_figures.tcl`: the reference registers, the mean clock arrivals at SS, TT and FF, and the worst slack by group for flat timing). `doc/integration.rst` describes them for the chip team.

`dfu` is the only level, with no hardened partition, so there is no flat timing across levels to check.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, sizes and budgets.
- `doc/interface.rst`: everything seen at the ports and AXI registers, to the cycle.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: the hand-off views, pins, clocks, budgets, power and limits for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

The list of open items is `tb/pending`, which sign-off reads with the testbench; it is empty. What is left:

- Release 1.1 has not been built in one uninterrupted `make signoff` at one commit. Run 11 ran its stages through `route` at 667720c and the rest at 630e3af. The inputs of the stages through `route` are the same at both commits, and those stages gave run 10's timing figures again.
- Clock skew: 68.5 ps at SS in run 11 (run 10: 84.1 ps; release 1.0: 73.3 ps; aim 60 ps). On the route stage's extraction the `clk` register arrivals ran from 407.9 to 491.7 ps, as in run 10. The eco stage's balance took 8 leaf delay cells away from late registers and put 11 buffers in front of early ones. It kept 6 delay cells: 5 are fed by a `BUFx2`, and 1 would have left a `BUFx4` driving 9 loads. The latest registers, at 491.7 ps, lie behind those cells. The eco trial on run 10's routed database took 14 delay cells away without that bound and reached 60.0 ps, but left 43 registers at 74.4 ps of clock slew at TT, over the 60 ps limit (run 10 record, eco trial).
- Hold buffers that remain in run 11's final database: 592 on input ports, where the 5% derate on both the reference register's and the capture register's insertion delay (about 47 ps at SS, with no common-path credit for a port path) sets most of the hold requirement. There are also 348 on data paths between gate domains, 281 on scan links, 177 on crossings and 25 on macro inputs.
- Margins are thin: setup +5.0 ps at SS and hold +8.7 ps at FF in release 1.0; in run 11, setup +5.0 ps at SS, hold +2.8 ps at FF, and 316.6 ps of slew against the 320 ps limit at SS. The IR drop of 1.99% leaves 0.07 mV and rests on the macro's typical-only view, counted at its Liberty power plus 1.5 mW a macro, so it is an upper bound for the specification's 1.5 mW.
- The eco stage's swaps alone left pins over the slew limit every time: 38 on run 08's routed database, 75 on run 09's and 45 on run 10's. So each time the stage routed every net again (run 10: 4,008 s). In run 11 the swaps were not tried, since the clock balance needs a new route in any case (4,199 s). In run 10, 53 of the 62 pins after the route stage lay on one net with 111 loads. A trial with the fanout limit at global route as well (stopped before detailed route) left 20 pins in the estimate against 34. The route stage does not have that limit yet.
- In the flow's shift-mode sessions the kit's stock clock-gate Liberty passes only the falling clock edge with scan_en at 1, so `dfu_shift.sdc` takes its port references from ungated registers, unlike sign-off.
- Size: 97,111 placed cells against the earlier estimate of 48,000; the specification's section Size gives the plan by unit at MUL_DIGITS = 2.
- The unit regions of the floorplan are not fenced, and the placer spreads the multiplier/divider into the spine (see the picture).
