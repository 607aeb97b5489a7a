One commit from an empty build folder
=====================================

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` in a clean clone of commit 8f219f6, with ``build/`` empty and nothing pulled in while it ran. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - synth
     - floorplan, pdn, scan
     - gpl, stitch, place
     - cts
     - route
     - eco
     - leakage
     - speed
     - fill, final
   * - Seconds
     - 125
     - 84
     - 1,461
     - 2,099
     - 5,965
     - 7,554
     - 1,373
     - 202
     - 30

The run started at 23:48 and reached sign-off at 05:09, 5 h 21 min. Up to the end of the route stage it repeated run 07 (``Timing after repair at global route``, slow setup -16.4 ps, TNS -548.9 ps), and its detailed route ended at -23.0 ps against run 07's -22.6 ps.

Routed sessions read the parasitics first
-----------------------------------------

The eco and leakage stages of run 07 read the SDC before the SPEF. The SDC counts its port budgets from the clock arrivals at the time it is read, so those stages counted them from clock nets without wires and read the input-port paths about 25 ps better than sign-off. Every session on a routed database now opens it with ``open_routed`` and ``read_parasitics_and_constraints`` in ``flow/common.tcl``: the SPEF for each corner, then the SDC. Read that way, run 07's routed database shows a different hold picture at the slow corner:

.. code-block:: text

   run 07, SDC first:   Corner slow: setup WNS -22.6 ps, TNS -388.6 ps, hold WNS -15.3 ps, TNS -65.9 ps
   SPEF first:          Corner slow: setup WNS -22.6 ps, TNS -388.6 ps, hold WNS 6.6 ps, TNS 0.0 ps

Slow and fast stay in one session, since their reading equals sign-off's. ``scripts/compare_slack.py`` compares the flow's 20 worst setup endpoints at SS and 20 worst hold endpoints at FF with sign-off's timing facts and fails on a difference over 2 ps. On run 07's final database it found 0.0 ps on all 40. In this run:

.. code-block:: text

   eco database (build/signoff-eco)
   setup  slow         8.9        8.9    0.0  u_regfile/op_b[101]$_DFF_P_/D
   hold   fast         8.4        8.4    0.0  u_regfile/st_src_q[1]$_DFF_P_/D
   compare_slack: 40 endpoints, largest difference 0.1 ps, 0 over 2.0 ps
   final database (build/signoff-full)
   setup  slow         5.0        5.0    0.0  u_muldiv/u_multiplier/accumulator_carry[47]$_DFF_P_/D
   hold   fast         8.7        8.7    0.0  u_regfile/op_b[138]$_DFF_P_/SI
   compare_slack: 40 endpoints, largest difference 0.0 ps, 0 over 2.0 ps

Incremental ECO route
---------------------

The eco stage now keeps the wires of every net that the repair left alone. Trials on run 07's routed database at 6 and 10 threads:

1. The first version extracted the routed database inside the eco session, then saved it for the route. Extraction drops the router's patches, and the kept wires stood at 1,000,665 violations 30% into the router's first iteration (``Completing 30% with 1000665 violations``). The stage now reads the route stage's SPEF, which was extracted after that database was written, and extracts only after it saves.
2. With the patches kept, the same point of the first iteration had 2,826 violations. The router then stopped on the pin of run 07's trial: ``[ERROR DRT-1231] Pin u_regfile/g_queue\[0\].u_wrq/g_entry\[10\].entry\[23\]$_DFF_P_/SE does not have access point``. Every cell within 3 um of that flip-flop is unchanged, and its scan-enable net (58 pins) kept its wire, so the cause is not a new neighbour. The router needs an access point when it rips up a kept net, and it has none for a pin whose wire it loaded.
3. ``flow/eco_route.sh`` reads the pins of DRT-1231 from the log and routes again with their nets unrouted. The second attempt passed the point of the first and took the violations from 9,489 after the first iteration to 1,191 after the second, then stopped in the third on two more kept nets: ``[ERROR DRT-1231] Pin u_regfile/g_queue\[0\].u_wrq/drained_data\[30\]$_DFF_P_/D does not have access point`` and the same for ``u_muldiv/multiple_quadruple\[52\]$_DFF_P_/D``. Each attempt costs a pin-access pass and at least one full iteration, so a third was not tried.

The stage removes the wires of the changed nets and of every signal net on a cell within 0.6 um of a changed cell in its row, routes those globally, and routes in detail with the other wires kept. An attempt that runs over an hour, or a third DRT-1231, falls back to run 07's route of every net from the kept guides. Then ``flow/eco_close.tcl`` opens the routed database, times it on its extraction and moves the cells of setup paths under 5 ps and the drivers of pins over the slew limit to SLVT.

In this run the repair came out as in the trials, and both incremental attempts stopped on the same pins as there, so the stage fell back to the full route:

.. code-block:: text

   Timing on the routed database, extracted
   Corner slow: setup WNS -23.0 ps, TNS -393.2 ps, hold WNS 6.6 ps, TNS 0.0 ps
   Corner fast: setup WNS 230.3 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps
   Electrical: 56 slew, 0 capacitance violations
   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0051] Resized 51 instances: 8 up, 0 up match, 0 down, 43 VT
   [INFO RSZ-0032] Inserted 207 hold buffers.
   Timing after the repair, changed nets estimated
   Corner slow: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 11.1 ps, TNS 0.0 ps
   ECO: 100865 cells (235 net), 296 new or changed, 1 removed; 684 nets routed again
   ECO: 1035 cells beside the changed ones; wires of 1794 more nets removed
   eco route: pins without access: u_regfile/g_queue\[0\].u_wrq/g_entry\[10\].entry\[23\]$_DFF_P_/SE
   [ERROR DRT-1231] Pin u_regfile/g_queue\[0\].u_wrq/drained_data\[30\]$_DFF_P_/D does not have access point
   eco route: full route
   [INFO DRT-0267] cpu time = 10:49:29, elapsed time = 00:59:58, memory = 25110.69 (MB), peak = 29424.74 (MB)
   Timing after the ECO route, extracted
   Corner slow: setup WNS -20.5 ps, TNS -68.5 ps, hold WNS 9.1 ps, TNS 0.0 ps
   Corner fast: setup WNS 220.4 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   Electrical: 2 slew, 0 capacitance violations
   Speed round 0: 192 cells to SLVT
   Slew round 0: 1 drivers to SLVT, 0 slew violations
   Hold round 0: 10 cells taken back
   ECO: 183 cells moved to SLVT after the route
   Corner slow: setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
   Corner fast: setup WNS 220.4 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   Electrical: 0 slew, 0 capacitance violations

.. list-table:: ECO stage against run 07
   :header-rows: 1

   * - 
     - Run 07
     - Run 08
   * - stage time
     - 4,936 s
     - 7,554 s: repair 5 min, incremental attempts 14 and 35 min, full route 64 min, closure 7 min
   * - setup at SS, repair estimate
     - +5.1 ps
     - +10.6 ps
   * - setup at SS after the route, extracted
     - -20.6 ps (SDC read first)
     - -20.5 ps
   * - setup at SS, database saved by the stage
     - -20.6 ps
     - +8.9 ps, after 183 cells to SLVT
   * - hold at FF, database saved by the stage
     - +8.0 ps
     - +8.4 ps
   * - slew pins over 320 ps
     - 8
     - 0 (2 before the SLVT step)

The incremental route is not landed: the router's handling of kept wires stops it, and each stop costs more time than the full route saves. The route again took about 30 ps of the repair's estimate, and the SLVT step on the routed database made it up. The 49 minutes of failed attempts are the price of trying; ``flow/eco_route.sh`` can skip them once the router keeps access points for loaded wires.

Slew
----

Run 07 left 8 pins over the 320 ps limit at SS after its ECO, on two nets (flow reading of run 07's eco database and its SPEF, lengths from its DEF):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Wire, routed stage / after ECO
     - Worst pin
   * - ``u_regfile/net8742``
     - ``place8742``, BUFx5 LVT, at (30, 42) um
     - 28 NAND3x1 C pins from x = 28 to 76 um
     - 51.7 um (M2 9.8, M3 24.2, M4 16.6) / 106.0 um (M2 41.5, M3 41.5, M4 22.8)
     - ``_25671_/C``, 322.6 ps
   * - ``u_muldiv/_01372_``
     - ``_06063_``, NAND2x1 RVT, at (45, 97) um
     - 1 AOI21x1 at (68, 84) um
     - 103.1 um, mostly M4 and M5 / 102.6 um
     - ``_06065_/A1``, 321.8 ps

The first net doubled in length, on the resistive lower layers, when run 07's ECO routed every net again, after its repair had seen it clean. Its far loads see the wire's RC on top of a 140 ps driver slew. The incremental route keeps its wire. The second is a weak gate on a long two-pin net; it was the one pin that ``repair_design`` left (``Electrical: 1 slew`` after the repair in run 07 and in this run).

In this run the repair found 42 slew pins (margin 15%) and left one. The full route that the stage fell back to left 2 pins over the limit at SS, on one net, and the SLVT step moved its driver, which left none. A Vt step of a driver stays here because the figure after the route needs it and no new routing is possible at that point; buffering it would need another route. With the incremental route, which keeps the repaired wires, the step should not be needed, and that is the fix at the cause once the router allows it.

Clock tree
----------

Sign-off's clock skew of 74.5 ps in run 07 is the SS spread of register clock arrivals (TT 53.9 ps, FF 41.9 ps), and the same two sinks set it at every corner: ``u_muldiv/u_round/input_coefficient[224]`` (earliest) and ``u_muldiv/divide_start`` (latest). The macro clock pins are not among the sinks. Read on run 07's routed database at the slow corner (8,975 register clock pins, 416.9 to 491.3 ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Registers
     - Arrival, ps
     - Buffers above the gate
     - Levels below the gate
   * - ``u_round/u_input_gate``, ``u_addpipe/u_gate_nm``, ``u_round/u_align_gate`` (early)
     - 787
     - 416.9 to 435.8
     - 1
     - 3
   * - ungated, on ``clknet_2_1_0_clk_regs`` (late)
     - 33
     - 484.0 to 491.3
     - 6
     - 5
   * - ``select_copy[1]``, ``u_st_data_gate``, ``dbg_data`` and queue 1 gates (late)
     - 278
     - 476.7 to 489.9
     - 3 to 4
     - 2

Of the spread, 68.8 ps (92%) lies between clock-gate domains. Large gated domains get a three-level tree below the gate and form the early end, while small ones get two levels and three or four balancing buffers of 29 to 62 ps above the gate, which overshoot. The tree's own estimate already had 64.2 ps, the window of the leaf-delay rule (35 + 30 ps), and routing moved the domains by -15.6 to +14.7 ps against it. Leaf delay cells sit at neither end, and leaf wire adds at most 1.4 ps (the 33 ungated registers, whose buffer input net also feeds five of the six macro clock buffers, 128.6 um).

Of the 4,322 hold buffers in run 07's final database (3,836 after the tree, 231 at global route, 255 at the ECO), 3,082 sit on scan links between two clock-gate domains, 653 on input ports (344 on ``ld_data``, whose gate domain is clocked 29 ps after the mean register that the input budget counts from), 315 on macro inputs (macro clocks 45 to 65 ps after the register mean) and 188 on data paths between gate domains. A scan link between domains carries 0.77 buffers on average against 0.02 within a domain, because the timer's reconvergence credit covers only the shared clock path (about 111 ps of it between domains, 212 ps within one).

No change to the tree went into this run. The largest single step, the leaf-delay rule decided on routed rather than estimated arrivals, would take the spread to about 65 ps, but setup at SS is 5 to 10 ps in most domains, so every move of a domain needs the repairs again, and a smaller spread would leave the scan-link buffers in place. Ordering each scan chain within clock-gate domains is the larger lever on the hold buffers. Both are listed in the open items.

Vt recovery moves no cell and no wire
-------------------------------------

The ``[frozen]`` check of the full sign-off compares the final database with ``6_eco.odb``, keeping logic, placement, pins, outline and every layer from M1 to M9 with its vias: ``PASS frozen 21 of 21 items passed``, with cells_resized 30,025, cells_added 0, cells_removed 0, cells_moved 0 and nets_rerouted 0 (the filler cells are not counted as logic). The leakage stage kept closure on its own (``After recovery``, slow setup +4.6 ps, fast hold +8.7 ps, SLVT 29.5% to 4.1%), and the speed stage moved 37 cells with under 5 ps of setup slack to SLVT:

.. code-block:: text

   Step L to R, path round 0: 115 swaps taken back, WNS 4.6 ps, hold WNS 8.7 ps
   Vt shares of 96370 standard cells: SLVT 4.1%, LVT 10.6%, RVT 85.3%
   Speed stage: 37 cells moved to SLVT, 0 slew violations
   Corner slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 19.7 ps, TNS 0.0 ps
   Corner fast: setup WNS 220.0 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps

The speed stage stays, since the recovery left 0.4 ps under its 5 ps floor, which the stage restores without new routing.

Sign-off
--------

Sign-off's timing and electrical checks on the eco database, ``signoff run signoff/dfu.toml -D database=6_eco.odb --only corners,parasitics,slack,electrical,clocks`` (signoff 1.6d): ``SIGNOFF PARTIAL dfu (not signed off): 5 passed``, all five checks passing, with setup SS +8.9 ps, TT +151.3 ps, FF +220.3 ps, hold SS +9.3 ps, TT +13.7 ps, FF +8.4 ps in both modes, shift setup +5.33 ns, and no slew, capacitance or fanout violation.

The full run on the final database, ``signoff run signoff/dfu.toml -j 12 --record``: ``SIGNOFF PASS dfu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Its figures are in runs/signoff.csv. The own checks of ``make signoff`` then ran on the final database and netlist:

.. code-block:: text

   compare_slack: 40 endpoints, largest difference 0.0 ps, 0 over 2.0 ps
   PASS utilization          54.0% of 23613 um2 (target 54% +- 6%)
   PASS aspect_ratio         1.400 (target 1.40 +- 0.05)
   PASS m7_reservation       970 of 2908 tracks, 2952 M7 shapes
   scan_shift_sim: PASS
   reset_x_sim: PASS
   vt_count: SLVT                4007     4.1%
   vt_count: RVT                82910    85.4%
   check_m7_reservation: PASS
   own_check_faults: all 5 checks failed on their bad input
   signoff: every check passed

``make views`` then ran on the same build folder at commit 295dc7f, whose stage inputs hash the same, so every stage was up to date: both SDCs read back on their own, the M7 check of the abstract passed, and the SDC, M7 and Vt checks each failed on their bad input. The clock insertion delays of the views are clk 313.5 to 455.5 ps at SS and 172.4 to 248.4 ps at FF, aclk 436.9 to 520.4 ps and 220.7 to 262.0 ps, from an ideal edge without a driving cell.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - 
     - Run 07 (commit 7ccf4c3)
     - Run 08 (commit 8f219f6)
   * - run
     - stages across five commits, build folder reused
     - one commit, empty build folder, no pause
   * - setup func SS / TT / FF, ps
     - +5.0 / +154.7 / +223.2
     - +5.0 / +151.3 / +219.5
   * - hold SS / TT / FF, ps
     - +20.9 / +12.8 / +7.2
     - +19.7 / +14.7 / +8.7
   * - eco database, setup SS and hold FF (sign-off)
     - not run (flow: -20.6 / +8.0)
     - +8.9 / +8.4
   * - slew pins over 320 ps, eco database
     - 8
     - 0
   * - shift setup SS, ns
     - +5.10
     - +5.09
   * - clock skew / clock slew TT / port skew, ps
     - 74.5 / 42.9 / 43.2
     - 73.3 / 43.5 / 42.8
   * - IR drop, estimate
     - 12.53 mV, 1.99%
     - 12.53 mV, 1.99%
   * - power / macros / leakage, mW, estimate
     - 47.4 / 40.9 / 1.30
     - 47.4 / 40.9 / 1.29
   * - Vt SLVT / LVT / RVT
     - 4.4% / 9.8% / 85.8%
     - 4.1% / 10.5% / 85.4%
   * - placed cells, utilization
     - 97,163, 57.3%
     - 97,111, 57.3%
   * - eco stage
     - 4,936 s
     - 7,554 s
   * - flow against sign-off, 40 worst endpoints
     - 25 ps on input ports (SDC read first)
     - 0.1 ps on the eco database, 0.0 ps on the final one

Not run: antenna checks (the kit has no antenna rules).

Release run
-----------

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --release"`` in a clean clone of commit ac4a137, the release commit, with a hard-linked copy of this run's build folder. Every stage was up to date by content, so the run repeated the checks on run 08's databases:

.. code-block:: text

   eco database: SIGNOFF PARTIAL dfu (not signed off): 5 passed
   compare_slack: 40 endpoints, largest difference 0.1 ps, 0 over 2.0 ps
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dfu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   compare_slack: 40 endpoints, largest difference 0.0 ps, 0 over 2.0 ps
   own_check_faults: all 5 checks failed on their bad input
   signoff: every check passed

report.json gives ``release: true``. The record check found all 33 recorded figures within 2% of runs/signoff.csv.
