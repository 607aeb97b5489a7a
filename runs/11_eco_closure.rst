Run 11: release 1.1 flow through sign-off, with the eco stage's clock balance bounded
=====================================================================================

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` in a new checkout of commit 667720c, with ``build/`` empty, started at 06:29. A sign-off of 667720c's final database had failed on misses that the eco stage left: 21 pins over the slew limit at FF on one net, hold at SS, TT and FF down to -4.8 ps, and clock slew at TT of 74.4 ps on 43 register clock pins. While the first stages ran, commit 630e3af changed the eco stage's inputs alone (``flow/clock_balance.tcl``, ``flow/eco.tcl``, ``flow/eco_close.tcl``, ``flow/settings/eco.tcl``). The eco stage started at 08:48 and read them at 630e3af. So the stages through ``route`` ran at 667720c, and ``eco`` and every later stage, sign-off and the own checks ran at 630e3af. No input of a stage through ``route`` differs between the two commits. ``--record`` wrote this run's figures to ``runs/signoff.csv``.

Stage times at 12 threads:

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
     - 101
     - 72
     - 753
     - 1,753
     - 5,685
     - 4,199
     - 1,418
     - 106
     - 28

Sign-off on the eco database took about 10 minutes and the full sign-off about 14. The own checks followed, and ``make signoff`` ended at 10:58 with ``signoff: every check passed``.

Stages through the route
------------------------

Every figure of these stages that the logs print equals run 10's: after the clock tree, setup -9.9 ps at SS and hold +1.5 ps at SS and +4.0 ps at FF, with a worst register clock-pin slew of 69.7 ps at SS. At global route, -89.6 ps and TNS -14,356.2 ps, and -15.5 ps and TNS -358.7 ps after the repair, with 34 pins over the slew limit in the estimate. The eco stage read the route stage's extraction with the crossing margin as setup -25.0 ps at SS (TNS -392.3 ps), hold -3.5 ps at SS and -1.6 ps at FF, and 62 pins over the slew limit. The ``clk`` register arrivals at SS spread over 83.8 ps (407.9 to 491.7 ps, mean 448.2 ps), as in run 10. The route stage ran 5,685 s against run 10's 4,809 s. For part of that time, two sessions of 2 threads ran beside it (below).

Eco stage
---------

The arrivals spread beyond the window of 45 ps, so the stage balanced the tree and routed every net again.

Clock balance, first pass (window 423.2 to 468.2 ps):

- 8 leaf delay cells were taken away from late registers, 35.3 to 45.4 ps each, from 4 to 10 registers each.
- 6 delay cells were kept. 5 are fed by a ``BUFx2``, which is weaker than the ``BUFx4`` that they are. For the sixth, the ``BUFx4`` before it would have driven 9 loads, more than twice its strength.
- 10 cells went in front of early registers: 5 ``BUFx4`` in front of 6 to 8 registers each, and 5 ``BUFx8`` in front of 10 to 12.

The second pass put one ``BUFx2`` in front of 2 registers. Before the new nets were routed, the arrivals ran from 424.2 to 491.7 ps. The latest registers lie behind the kept cells.

A dry run of the same procedures on this run's clock tree database, with placement parasitics and outside the build folder, had shown the need for the second bound. With a ``BUFx2`` in front of every early group, as at 667720c, the worst register clock-pin slew at SS was 103.3 ps, behind a ``BUFx2`` with 12 registers. With the cell sized to the group, it was 69.7 ps, the tree's own worst.

The repair found 27 slew and 81 fanout violations at the fanout limit of 48. It resized 31 cells and inserted 151 buffers in 105 nets, which took setup at SS, in the estimate, to -90.1 ps. The timing repair resized 77 cells (63 of them to a faster flavour) and then inserted 101 hold buffers. In the estimate, it reached setup +7.6 ps, and hold +11.0 ps at SS and +10.0 ps at FF. 334 cells were new or changed and 8 were removed (99,416 cells). Detailed route from the kept guides took 54 minutes, with a peak of 29.6 GB, and ended with 0 violations.

After extraction, setup at SS was -13.7 ps (TNS -42.9 ps), and hold +9.4 ps at SS and +2.7 ps at FF, with no slew or capacitance violation. The SLVT step moved 129 cells and took 5 back for hold, which gave setup +5.9 ps. The new hold step found no cell to move on the paths under 4 ps: each cell on them is sequential, a clock cell or already RVT, or has less than 20 ps of setup slack. So hold stayed at +2.7 ps at FF. The worst register clock-pin slew at SS was 76.3 ps, at ``u_muldiv/multiple_single[44]``, behind a ``BUFx4`` delay cell with 7 registers.

A session with the typical corner alone (TT Liberty, the eco stage's extraction, run outside the flow) read the worst register clock-pin slew at TT as 50.4 ps, with 0 pins over 60 ps, and hold at TT as +9.9 ps.

Leakage recovery took SLVT from 29.9% to 5.3% of the standard cells. On the final database, the flow read setup +5.0 ps at SS, and hold +21.1 ps at SS and +2.8 ps at FF.

Sign-off
--------

On the eco database (``-D database=6_eco.odb --only corners,parasitics,slack,electrical,clocks``), all 5 checks passed. Setup at SS was +5.9 ps. Hold was +9.5 ps at SS, +9.9 ps at TT and +2.65 ps at FF. No pin was over the slew or capacitance limit. The worst register clock slew at TT was 50.4 ps.

On the final database, ``SIGNOFF PASS dfu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (signoff 1.6d). The items of the failed sign-off of 667720c, against this run:

.. list-table::
   :header-rows: 1

   * - Item
     - 667720c
     - Run 11
   * - slew at FF (func and shift)
     - 21 pins over, worst 335.8 ps (limit 320 ps)
     - 0 pins over, worst 264.6 ps
   * - hold at SS / TT / FF
     - -1.2 / -4.4 / -4.8 ps
     - +21.1 / +9.9 / +2.75 ps
   * - clock slew at TT
     - 74.4 ps on 43 of 9,065 pins (limit 60 ps)
     - 50.4 ps, 0 pins over

Other figures of the final database:

- Setup at SS +5.0 ps (``u_regfile/op_b[132]`` to ``u_muldiv/u_divider/remainder[27]``), TT +141.9 ps, FF +206.9 ps. Shift mode: setup +4.93 ns at SS, and hold as in the functional mode.
- Hold at FF +2.75 ps, from ``u_muldiv/front_info[21]`` to ``u_muldiv/u_multiplier/loop_info[45]``. The 20 worst hold endpoints at FF lie between +2.8 and +7.3 ps, 15 of them on ``loop_info``.
- Slew: worst 316.6 ps at SS (``u_muldiv/u_multiplier/_08742_/A``, limit 320 ps), 270.7 ps at TT and 264.6 ps at FF. No capacitance violation.
- Clock skew 68.5 ps at SS (run 10: 84.1 ps, release 1.0: 73.3 ps). Port skew 21.5 ps for ``clk`` and 7.0 ps for ``aclk``.
- Power 47.58 mW on the workload at SS, with 1.34 mW of leakage and 1.93 mW in the clock network. IR drop 1.99% (12.53 mV) on VDD.
- 95,662 placed cells and 577,174 um of wire. The ``[frozen]`` check found 29,251 cells resized by the leakage and speed stages, with none added, removed or moved and no net rerouted.

Own checks, all passed:

- Slack comparison: the flow's 20 worst setup endpoints at SS and hold endpoints at FF equal sign-off's within 0.0 ps, on both databases.
- Floorplan check, scan shift through all 16 chains, four-state reset simulation, and the M7 reservation (0 offending shapes).
- Vt count: 5.3% SLVT (5,063), 9.6% LVT and 85.1% RVT of 95,662 standard cells.
- Hold buffers: 1,423 against the bound of 4,274. By class: scan link 281, input port 592 (310 on ``ld_data``), macro input 25, crossing 177 and gate domain 348.
- Crossing check: all five cases passed on both databases. On the eco database, the worst setup was +10.57 ps (ideal high/low, ``clk`` to ``aclk`` at SS, ``u_axi/u_high_gate.u_icg/ENA``) and the worst hold +4.07 ps (ideal low/high, ``clk`` to ``aclk`` at FF, ``u_axi/s_axi_rdata[16]``). On the final database, they were +9.65 ps (ideal low/high, ``aclk`` to ``clk`` at SS) and +4.39 ps.
- ``own_check_faults.sh``: each of the 7 checks failed on its bad input.

The picture ``runs/img/11_final.png`` is drawn by ``flow/draw_layout.py`` from this run's ``final.odb``: register file blue, multiplier/divider orange, add pipeline green, sequencer magenta, AXI yellow, macros outlined in red.

Record and a second sign-off
----------------------------

At first ``runs/signoff.csv`` was left as run 08's record. At commit 9acbbd4, ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12"`` in the same checkout found every stage up to date by content and ran sign-off and the own checks again. Every own check passed, and the figures that sign-off printed equalled the first run's. But the full run ended ``SIGNOFF FAIL dfu: 29 passed; failed: record``: the wire length of 577,174 um lay beyond 2% of run 08's 565,609 um, while the other 32 figures lay within 2%. ``signoff run signoff/dfu.toml -j 12 --record`` on the same final database then wrote run 11's figures to ``runs/signoff.csv``, and that file is committed, so a later run is compared with run 11. A full sign-off without ``--record`` on the same final database then compared all 33 figures with it and ended ``SIGNOFF PASS dfu: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

Other runs in this session
--------------------------

- The dry run of the clock balance (above) and a probe of the delay cells' drivers, on a copy of ``5_cts.odb``, 2 threads each, while the route stage ran.
- The typical-corner session on the eco database, 2 threads, while the leakage stage ran.
- ``.ci/run`` on a clean clone of 630e3af with an empty HOME, 8 threads, beside the leakage stage and sign-off: 10 passed, 0 failed, in 28 minutes.

Still open after run 11
-----------------------

- The one uninterrupted ``make signoff`` at one commit, and the release run with its views and integration tables.
- Clock skew 68.5 ps against the aim of 60 ps. The 6 kept delay cells hold the latest registers at 491.7 ps on the route stage's extraction.
- Thin margins: setup +5.0 ps at SS, hold +2.75 ps at FF on the ``loop_info`` paths, and 316.6 ps of slew against 320 ps at SS. The post-route hold step left the loop_info paths as they were.
- The fanout limit's effect on the slew of large new nets is an estimate (about 190 ps for a 48-load net of the kind that reached 338 ps with 70 loads). No net of this run was measured against it.
