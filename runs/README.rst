Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with placement parasitics and ideal clocks until a clock tree exists. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Cells
     - Area, um2
     - Record
   * - first synthesis, D = 4
     - f710069
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 138,390
     - 16,870
     - 01_first_synthesis.rst
   * - first RTL on the 146 x 104 um trial core
     - f710069
     - global placement stopped (GPL-0301, 137% utilization)
     - 
     - 
     - 
     - 
     - 
     - 138,409
     - 16,900
     - 01_first_synthesis.rst
   * - divider rewritten, D = 4
     - 5792c0f (D = 4 copy)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 96,145
     - 12,686
     - 01_first_synthesis.rst
   * - trial placement, D = 2, core 185.004 x 132.03 um
     - 5792c0f
     - detailed placement, global route for judgment
     - -3.7
     - -13.1
     - -4.2
     - 0
     - not routed
     - 90,127 placed (+3,792 taps)
     - 11,257 cells, 52.3% utilization
     - 02_trial_placement.rst
   * - clock tree and global route
     - f22e422
     - global route after repair; detailed route not completed
     - -25.0
     - -280.5
     - +2.2
     - 0
     - not routed
     - 98,613 movable after cts
     - 13,406 cells, 55% utilization
     - 03_clock_tree.rst
   * - frozen outline, clock tree with leaf delay cells
     - 9abfb41
     - clock tree, repaired
     - -4.8
     - -57.4
     - +5.9
     - 
     - not routed
     - 3,836 hold buffers, 246 leaf delay cells
     - 13,375 cells, 57% utilization
     - 04_clock_skew.rst
   * - first detailed route, sign-off before the eco stage
     - baaa7e8
     - routed, filled, GDS, full sign-off
     - -22.7
     - -392.7
     - -1.2
     - 0
     - 0 router, 0 DRC
     - 96,876 placed
     - 11,985 cells, 57.2% utilization
     - 05_first_route.rst
   * - ECO on the routed database, full reroute
     - f0c0ada
     - routed again, filled, GDS, full sign-off
     - -36.3
     - -67.1
     - -8.3
     - 0
     - 0 router, 0 DRC
     - 96,922 placed
     - 11,989 cells, 57.2% utilization
     - 06_eco.rst
   * - clean rebuild by make signoff, ECO keeping the guides, speed and leakage steps
     - 1563760
     - rebuilt from an empty build folder to GDS, full sign-off, views
     - -19.9
     - -39.9
     - +7.2
     - 0
     - 0 router, 0 DRC
     - 97,163 placed
     - 12,011 cells, 57.3% utilization
     - 07_clean_rebuild.rst
   * - speed stage with the SDC read after the parasitics
     - 3718870
     - speed, fill, GDS, full sign-off, views
     - +5.0
     - 0
     - +7.2
     - 0
     - 0 router, 0 DRC
     - 97,163 placed
     - 12,011 cells, 57.3% utilization
     - 07_clean_rebuild.rst
   * - one commit from an empty build folder; SPEF read before the SDC, SLVT step at the end of the eco stage
     - 8f219f6
     - rebuilt from an empty build folder to GDS, sign-off of the eco and final databases, views
     - +5.0
     - 0
     - +8.7
     - 0
     - 0 router, 0 DRC
     - 97,111 placed
     - 12,007 cells, 57.3% utilization
     - 08_one_commit.rst
   * - release 1.1 trial: root buffers at the clock pins, crossings balanced at SS and FF, chains within gate domains, leaf window 20 + 20 ps
     - 9837e91
     - stage by stage in a build folder holding run 08's databases; stages after route and sign-off's checks by hand (SIGNOFF FAIL: port skew 52.7 ps, record)
     - +5.0
     - 0
     - +5.6
     - 0
     - 0 router, 0 DRC
     - 95,086 placed, 1,527 hold buffers
     - 11,891 cells
     - 09_release_1_1_trial.rst
   * - clock tree trials 3, 5 and 6: leaf delays at the leaf buffers' inputs, macro taps timed on four levels, nearest-neighbour chains
     - 5e4f451 to 02602c2
     - clock tree stage only, outside the build folder
     - -3.2 (trial 6, placement parasitics)
     - -6.8
     - +4.4
     - 
     - not routed
     - 1,160 hold buffers (trial 6)
     - 
     - 09_release_1_1_trial.rst
   * - release 1.1 build: root buffers, crossings at SS and FF, chains within gate domains, leaf delays at the leaf buffers' inputs; eco repair with a fanout limit of 80
     - 1a40786, eco and later 466ca94
     - every stage from an empty build folder, stopped in leakage on 53 slew pins of one net, continued from eco at 466ca94 (SIGNOFF PASS, 28 passed; own crossing check failed by 0.33 ps; clock skew 84.1 ps)
     - +5.0
     - 0
     - +5.4
     - 0
     - 0 router, 0 DRC
     - 95,513 placed, 1,406 hold buffers
     - 11,910 cells
     - 10_release_1_1_build.rst
   * - release 1.1 flow with the eco stage's clock balance bounded by each driver's strength, eco fanout limit 48, hold swaps after the eco route
     - 667720c, eco and later 630e3af
     - every stage from an empty build folder to sign-off (SIGNOFF PASS, 29 passed; every own check passed; clock skew 68.5 ps)
     - +5.0
     - 0
     - +2.75
     - 0
     - 0 router, 0 DRC
     - 95,662 placed, 1,423 hold buffers
     - 11,931 cells
     - 11_eco_closure.rst
