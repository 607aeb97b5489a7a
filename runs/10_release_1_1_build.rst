Run 10: release 1.1 from an empty build folder, continued from the eco stage
==========================================================================

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` in a clean clone of commit 1a40786, with ``build/`` empty, started at 19:33. It ran every stage through ``eco`` and was stopped in the ``leakage`` stage, because the eco database had 53 pins over the slew limit (below). Commit 466ca94 adds a fanout limit to the eco stage's repair; the same command in the same clone at that commit found every stage up to ``route`` up to date by content and ran ``eco``, ``leakage``, ``speed``, ``fill``, ``final``, sign-off and the own checks. So run 10 is not the one uninterrupted run of the release: its first part ran at 1a40786 and its eco stage and later at 466ca94. Stage times at 12 threads:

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
     - 105
     - 68
     - 827
     - 1,707
     - 4,809
     - 3,846 (1a40786), 4,008 (466ca94)
     - 1,176
     - 92
     - 27
   * - Run 08, seconds
     - 125
     - 84
     - 1,461
     - 2,099
     - 5,965
     - 7,554
     - 1,373
     - 202
     - 30

Counted at 466ca94, the stages took 12,819 s (3 h 34 min) to the final database, against run 08's 18,893 s (5 h 15 min). Sign-off on the eco database took about 11 minutes and the full sign-off about 13 minutes; the own checks and their fault runs followed.

Clock tree
----------

The root buffer of each clock pin and the macro taps came out as planned. The macros hang on the level two above their leaf, 6.0 to 16.0 ps before the mean register arrival at SS (the aim is 20 ps before). 1,157 leaf delay cells were placed in three rounds. The ``aclk`` balance chose 11 delay cells. The prediction from the first cell gave 5 (-41.6 ps), because the first cell drives the whole tree and adds 56.5 ps where each later one adds about 10.7 ps, so the search on the timing went on from 5 to 11:

.. code-block:: text

     10 delay cells on aclk: worst crossing slack -42.8 ps
     11 delay cells on aclk: worst crossing slack -32.1 ps
     12 delay cells on aclk: worst crossing slack -46.6 ps
   Crossings with 11 delay cells on aclk
     clk,setup,slow     400.7 ps
     clk,hold,slow      -22.3 ps
     clk,hold,fast      -15.9 ps
     aclk,setup,slow    75.8 ps
     aclk,hold,slow     20.4 ps
     aclk,hold,fast     -32.1 ps

After the repair, the register arrivals at SS with placement parasitics ran from 441.5 to 502.1 ps (mean 472.1 ps), and ``aclk`` from 493.5 to 505.2 ps. Setup at SS was -9.9 ps, TNS -19.5 ps, hold +1.5 ps at SS and +4.0 ps at FF. The worst register clock-pin slew at SS was 69.7 ps. ``scripts/count_hold_buffers.tcl`` on ``5_cts.odb`` counted 1,195 hold buffers: 202 on scan links, 582 on input ports (310 on ``ld_data``), 11 on macro inputs, 108 on crossings and 292 between gate domains.

The 15 ``clk`` chains have 81 links between gate domains and the ``aclk`` chain 3. Chain lengths are 598 to 599, with 1,148 to 2,107 um of links per chain and 126.8 um for the longest link.

Route stage
-----------

Global route ended with no overflow (M2 at 53.3% of its capacity). The repair at global route reached setup -15.5 ps, TNS -358.7 ps at SS, with hold +14.2 ps at SS and +9.6 ps at FF. The estimate still showed 34 pins over the slew limit. Run 08 reached -16.4 ps and -548.9 ps. Detailed route took 48 minutes to 0 violations, with a peak of 33.2 GB. After extraction, setup at SS was -25.0 ps, TNS -365.9 ps, hold -12.0 ps at SS and -6.5 ps at FF. Read the way the eco stage reads it, there were 62 pins over the slew limit.

Eco stage at 1a40786
--------------------

The swaps reached setup +6.0 ps and hold +2.1 ps, with 336 cells to SLVT and 6 one flavour slower. They left 45 pins over the slew limit, so the stage took them back and went on to repair and a full route: 17 buffers in 27 nets, 86 hold buffers, 202 cells new or changed, 0 router violations. After the route, setup at SS was -0.4 ps, and 17 cells to SLVT raised it to +5.7 ps. But 53 pins stayed over the limit, and their drivers were SLVT already.

All 53 pins lie on one net of the add pipeline, ``u_addpipe/net8152`` in the routed database, where a ``BUFx24`` drives 111 loads (45 to 78 fF of pins and 14 fF of wire). The slew is 21 ps at the driver and up to 373 ps at the far loads, against the limit of 320 ps. Both the route stage's repair at global route and the eco stage's repair on the placement estimate had seen the net under their 15% margin. In the routed database no other signal net has more than 79 loads, and 34 nets have more than 64.

Commit 466ca94 sets a fanout limit of 80 for the eco stage's repair (``flow/settings/eco.tcl``). At that commit the repair found the same slew pins and 2 fanout violations. It inserted 22 buffers in 27 nets and 87 hold buffers. After the full route (0 router violations), setup at SS was -3.1 ps with no slew or capacitance violation. 39 cells to SLVT then gave setup +5.1 ps, hold +9.3 ps at SS and +5.9 ps at FF, still with no violation. The eco stage took 4,008 s.

A trial of the same limit in the route stage (a copy of ``5_cts.odb``, 3 threads, stopped before detailed route) repeated run 10 exactly at global route (-89.6 ps, TNS -14,356.2 ps). The repair at global route then ended at -13.8 ps, TNS -349.5 ps, with 20 pins over the slew limit in the estimate against 34. The route stage was not changed, since that trial did not reach detailed route.

Recovery and sign-off
---------------------

Leakage recovery took SLVT from 29.9% to 4.1%, keeping setup +5.0 ps and hold +5.4 ps at FF. The speed stage found nothing to move.

- Eco database, ``signoff run signoff/dfu.toml -D database=6_eco.odb --only corners,parasitics,slack,electrical,clocks``: ``SIGNOFF PARTIAL``, all five passed. Setup SS +5.4 ps, hold SS +9.6 ps, FF +5.9 ps, no slew, capacitance or fanout violation, port skew 32.2 ps. ``scripts/compare_slack.py``: 40 endpoints, largest difference 0.3 ps.
- Final database, ``signoff run signoff/dfu.toml -j 12 --record``: ``SIGNOFF PASS dfu: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``. Its figures are in the table below. They were written to the clone's ``runs/signoff.csv`` and are not committed, since this is not the release run.
- Own checks: the floorplan check, the scan shift simulation through all 16 chains, the four-state reset simulation, the Vt count (4.0% SLVT, 10.1% LVT, 85.9% RVT of 95,513 standard cells), the M7 reservation and both slack comparisons passed. The hold-buffer count gave 1,406 against the bound of 4,274: scan link 269, input port 588 (310 on ``ld_data``), macro input 25, crossing 177, gate domain 347. ``own_check_faults.sh`` showed the hold-buffer check failing with the bound one below the count.
- The crossing check **failed** on both databases, each time in one or two mixed cases of the band:

.. code-block:: text

   database  case             pins ps  corner path       check  slack ps  endpoint
   6_eco     drivers          16/16    slow   clk->aclk  setup     5.12  u_axi/u_high_gate.u_icg/ENA
   6_eco     ideal high/low   30/10    slow   clk->aclk  setup    -0.28  u_axi/u_high_gate.u_icg/ENA
   final     drivers          16/16    slow   clk->aclk  setup     5.32  u_axi/u_high_gate.u_icg/ENA
   final     drivers          16/16    slow   aclk->clk  setup     5.26  u_seq/iss_ready$_DFF_P_/D
   final     ideal low/low    10/10    slow   aclk->clk  setup     7.60  u_seq/iss_ready$_DFF_P_/D
   final     ideal high/high  30/30    slow   aclk->clk  setup     6.87  u_seq/iss_ready$_DFF_P_/D
   final     ideal low/high   10/30    slow   aclk->clk  setup    -0.33  u_seq/iss_ready$_DFF_P_/D
   final     ideal high/low   30/10    slow   clk->aclk  setup    -0.08  u_axi/u_high_gate.u_icg/ENA
   final     ideal low/high   10/30    fast   clk->aclk  hold      5.15  u_reset.core_reset_early$_DFF_P_/D

Every hold case passed, at least +5.2 ps at FF and +25.6 ps at SS. The mixed cases cost a crossing about 5.6 ps of setup against the drivers case, and the flow closes every path, crossings included, to +5.0 ps. The SDC's inter-clock uncertainty already carries 8 ps for the root buffers' spread over the band. The ideal-edge cases then time that spread a second time, since they set the band's ends at the pins and the root buffers' delays follow. The check is kept as it is, so the miss stands. The flow has to close the crossings with the band's spread on top of the SDC's allowance, which it does not do yet.

Clock skew
----------

Sign-off's clock skew at SS is 84.1 ps (run 08: 73.3 ps, run 09: 84.4 ps), with the ``clk`` register arrivals (midway between early and late) from 408.8 to 492.9 ps. The bulk lies between 425 and 470 ps. 96 registers lie below 425 ps and 81 above 470 ps:

- Earliest: the ``u_muldiv/u_round/finish_*`` registers at 408.8 ps. Their gate domain's tree ends in level buffers with no leaf delay cell.
- Latest: ``u_muldiv/operand[90]`` at 492.9 ps, 15 ps after the next register, behind one ``BUFx2`` at its leaf buffer's input and two ``BUFx4`` leaf delays. The rule that keeps a leaf under the latest arrival judged that on placement parasitics.

The release asks for a clock skew below release 1.0's, and run 10's is above it. This was the third attempt at the skew aim (after run 09's narrow window and the leaf-input trial of the clock tree stage). Its cause is the routed arrivals of a few gate domains, which the tree judges on placement parasitics.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10, final database
     - Run 08 (release 1.0)
   * - setup at SS, TT, FF, ps
     - +5.0, +134.9, +201.5
     - +5.0, +151.3, +219.5
   * - hold at SS, TT, FF, ps
     - +17.7, +10.0, +5.4
     - +19.7, +14.7, +8.7
   * - shift setup at SS, ns
     - +4.93
     - +5.09
   * - clock skew at SS, ps
     - 84.1
     - 73.3
   * - port skew, clock slew at TT, ps
     - 32.2, 50.1
     - 42.8, 43.5
   * - hold buffers: scan link, input port, macro input, crossing, gate domain
     - 269, 588, 25, 177, 347
     - 2,841 scan, 576 port, 373 macro, 3 crossing, 481 gate domain
   * - hold buffers in all
     - 1,406
     - 4,274
   * - placed cells, cell area
     - 95,513; 11,910 um2
     - 97,111; 12,007 um2
   * - power, leakage on the workload at SS, mW
     - 47.5, 1.28
     - 47.4, 1.29
   * - Vt shares, own count
     - 4.0% SLVT, 10.1% LVT, 85.9% RVT
     - 4.1% SLVT, 10.5% LVT, 85.4% RVT
   * - crossings with ideal edges, worst setup and hold at SS and FF over the band
     - setup -0.33 ps (SS), hold +5.15 ps (FF): fails
     - hold -38.5 ps (SS), -9.5 ps (FF) with ideal edges at the same instant
   * - wire length, vias
     - 576,134 um, 955,164
     - 565,610 um
   * - eco stage
     - 4,008 s (swaps left 45 slew pins; full route)
     - 7,554 s

Eco trial at 9387fa6: clock balance and crossing margin
-------------------------------------------------------

Two changes address run 10's misses, and both work in the eco stage and after it, so they were tried on run 10's routed database. The eco stage was run again in the same clone (``make final`` at commit 9387fa6, eco 3,931 s):

- Crossing margin (commit 1c0e256). The eco, leakage and speed stages add 8 ps to the SDC's setup uncertainty between ``clk`` and ``aclk`` (66 ps), and take it off where their slack is written for the comparison with sign-off. A session on run 10's eco database showed the effect: worst ``clk`` to ``aclk`` setup went from +5.12 ps to -2.88 ps with the margin and back to +5.12 ps without it. On an SDC with one of the two lines missing, the step stops.
- Clock balance (commit 9387fa6, ``flow/clock_balance.tcl``). The ``clk`` arrivals on the route stage's extraction spread over 83.8 ps (407.9 to 491.7 ps, mean 448.2 ps), beyond the window of 25 ps below and 20 ps above the mean. So the swaps were not tried. In two passes, 14 leaf delay cells were taken away from late registers (39.6 to 43.8 ps each) and 11 ``BUFx2`` went in front of early ones. Before the new nets were routed, the arrivals ran from 424.2 to 477.7 ps.

The repair then inserted 22 buffers for slew and fanout and 116 hold buffers. It reached setup +7.6 ps and hold +11.0 ps at SS and +10.0 ps at FF, on estimates in which the new clock nets had no wire. After the full route (0 router violations) and extraction:

- The ``clk`` register arrivals at SS, measured on the eco database as sign-off measures them (midway between early and late), spread over **60.2 ps**: 423.3 to 483.5 ps, against 83.8 ps before the balance. The latest registers are ``u_muldiv/u_multiplier/loop_info[*]``, the earliest ``u_regfile/g_queue[1].u_wrq/g_entry[12].next_entry[*]``.
- Setup at SS was -3.6 ps before and +7.1 ps after 31 cells went to SLVT.
- Hold missed at -1.4 ps at SS and -4.9 ps at FF. The repair had timed the balanced registers without the new clock wires, and the stage has no hold step after its route.
- 22 pins missed the slew limit, up to 338 ps. All lie on ``u_regfile/g_queue[1].u_wrq/net7103``, 70 loads on a ``BUFx24``, under the fanout limit of 80. The net met the limit in run 10's first route.

- The crossing check (``scripts/check_crossings.sh``, run by hand with the flow's extraction ``6_eco.spef`` in place of sign-off's) passed on this eco database in all five cases. The worst setup was +11.01 ps (ideal high/low, ``clk`` to ``aclk`` at SS, ``u_axi/u_high_gate.u_icg/ENA``; drivers +16.39 ps), and the worst hold +3.67 ps (ideal low/high, ``clk`` to ``aclk`` at FF).

The leakage, speed, fill and final stages then ran (leakage 29.9% to 4.1% SLVT; final setup +5.0 ps, hold -1.2 ps at SS and -4.8 ps at FF, as the eco database left it). ``signoff run signoff/dfu.toml --only parasitics,clocks -j 4`` on that final database gave ``SIGNOFF FAIL``: clocks, 14 of 16 items passed.

- Clock skew: 60.0 ps, against run 10's 84.1 ps and release 1.0's 73.3 ps.
- Port skew: 22.3 ps.
- Clock slew at TT: failed at 74.4 ps against 60 ps, on 43 register clock pins, the worst ``u_muldiv/u_multiplier/loop_info[28]``. Their delay cell was taken away, and the cell before it now drives them all. The balance does not yet check the clock slew that a removal leaves.

So the crossing margin closes the band as intended, and the balance reaches the skew aim. But the eco database of this trial is not clean, and its final database fails sign-off's clock slew. The next step is to keep the balance and the margin, with three more changes in the eco stage:

- a lower fanout limit for the repair (34 nets have more than 64 loads, 220 more than 48);
- a hold step after the route that moves cells of hold paths one flavour slower where setup allows, as the swaps do;
- estimated parasitics for the new clock nets before the repair;
- no removal of a delay cell where the driver before it would leave its registers over the clock slew limit (or that driver made stronger).

Detailed route repeatability
----------------------------

Run 09's routed database, stripped of its wires with its guides kept, was routed through iteration 0 once more at 8 threads. The log matched the two 12-thread runs line for line apart from times and memory: 5,076, 10,798, 14,304 and 17,999 violations at the tenths, 26,248 after the iteration, and a wire length of 589,758 um. The route-stage trial above, at 3 threads, repeated the timing of run 10's 12-thread global route to the last digit of its report. The first iteration of ``detailed_route`` therefore repeats at 8 and 12 threads on this machine. Its later iterations were not compared across thread counts.

Still open after run 10
-----------------------

- The crossing check, which misses by up to 0.33 ps in the mixed band cases; the crossing margin of the eco trial has not yet been judged on a clean eco database.
- Clock skew, at 84.1 ps against release 1.0's 73.3 ps; the eco trial's clock balance brought sign-off's clock skew to 60.0 ps, with hold, slew and clock-slew misses left to close.
- The one uninterrupted ``make signoff`` at one commit, and the release run.
