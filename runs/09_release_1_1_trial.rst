Run 09: release 1.1 changes through the clock tree and route
=============================================================

Run 09 is the first build of the release 1.1 changes (commit 9837e91), made stage by stage in a build folder that held run 08's databases, at 12 threads. Synthesis, floorplan, grid and scan swap were up to date. Global placement ran again because the SDC is one of its inputs, and every later stage ran. It is a trial, not the one-commit run of the release.

Clock pins and crossings
------------------------

The ``clk`` port drove 84 um of wire to the tree's first buffer, 15 fF, against 1 fF on ``s_axi_aclk``. Each pin now drives one ``BUFx12`` root buffer placed at the pin. With run 08's database, the crossing check gave these worst slacks, which are what the new constraints and the balance have to remove (ideal edges at 10 ps on both pins, and the SDC's drivers):

.. code-block:: text

   case             pins ps   corner path       check  slack ps  endpoint
   drivers          123/13    slow   clk->aclk  setup     -8.41  u_axi/u_high_gate.u_icg/ENA
   drivers          55/6      fast   clk->aclk  hold      -8.03  u_axi/dbg_data_high[7]$_SDFF_PP0_/D
   ideal low/low    10/10     slow   clk->aclk  hold     -57.81  u_axi/dbg_data_high[6]$_SDFF_PP0_/D
   ideal low/low    10/10     slow   aclk->clk  setup    -46.18  u_seq/iss_ready$_DFF_P_/D
   ideal low/low    10/10     fast   clk->aclk  hold     -29.64  u_axi/dbg_data_high[7]$_SDFF_PP0_/D

The ideal-edge hold misses are run 07's known -38.5 and -9.5 ps less the 20 ps that the hold uncertainty now adds. Over the band of 10 to 40 ps at both pins, a ``BUFx12`` into 22.5 fF spreads by about 11.4 ps at SS and 8 to 10 ps at FF (Liberty), and the slow ``clk`` to ``aclk`` hold moved by about 10.5 ps between the mixed cases, as the four ideal cases show.

Before balancing, the new trees left ``aclk`` early: the worst register crossing slack was -217.3 ps (``aclk`` to ``clk`` hold at SS). The first delay cell after the root buffer drives the whole ``aclk`` tree and added 56.4 ps at SS, each further one about 10.7 ps, so the linear prediction from the first cell chose 5 cells (-22.2 ps predicted). The correction on the timing itself went on to 11 cells:

.. code-block:: text

     10 delay cells on aclk: worst crossing slack -23.3 ps
     11 delay cells on aclk: worst crossing slack -12.6 ps
     12 delay cells on aclk: worst crossing slack -36.9 ps
   Crossings with 11 delay cells on aclk
     clk,hold,slow      -12.5 ps
     clk,hold,fast      -4.2 ps
     aclk,setup,slow    18.5 ps
     aclk,hold,fast     -12.6 ps

The remaining crossing hold misses go to hold repair (73 crossing hold buffers at the clock tree stage).

Scan order and hold buffers
---------------------------

The chains are now ordered clock-gate domain by domain: 81 links between gate domains in the 15 ``clk`` chains and 3 in the ``aclk`` chain, lengths 598 to 599. The macro clock buffers moved up the ``clk`` tree to the level nearest the mean register arrival (macros now 20 ps before to 28 ps after the mean, against 8 to 48 ps after in run 08). Hold buffers of the clock tree stage by class (``scripts/count_hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 08, 5_cts.odb
     - Run 09, 5_cts.odb
   * - scan link
     - 2,515
     - 157
   * - input port
     - 565
     - 513 (``ld_data`` 234)
   * - macro input
     - 315
     - 207 (``wdata_in`` 152)
   * - crossing
     - 2
     - 73
   * - gate domain
     - 439
     - 358
   * - total
     - 3,836
     - 1,308

Leaf delays
-----------

The leaf-delay window was narrowed from 35 + 30 ps to 20 + 20 ps for the skew aim. It took 711 delay cells against 246 and did not narrow the window: the register arrivals at SS after the tree ran from 450.8 to 512.5 ps (run 08: 460.0 to 524.9 ps). A leaf just below the threshold gets one ``BUFx4`` of 40 to 58 ps at SS, more than the 40 ps window, so it lands above the former latest leaf (``u_regfile/tag_a_q`` at 537 ps with derate, through ``clkdly_501``), while leaves of 2,747 registers stayed below the threshold after the four rounds. Setup before repair fell to TNS -48.7 ns (run 08: -18.6 ns), and the repair took 61 minutes in place of 35. After repair: SS -4.2 ps, TNS -17.9 ps; hold SS -2.7 ps, FF +3.2 ps; worst register clock-pin slew 82.1 ps at SS. A second clock tree trial (a copy of the flow at commit 75e4fbd with the changes below, run outside the build folder) delayed a leaf buffer whose registers are all early at its input, with a ``BUFx2`` of 20 to 25 ps, and kept every leaf below the latest arrival. After four rounds (530, 62, 4 and 1 cells) the arrivals ran from 420.4 to 490.8 ps. Leaves that hang beside other registers or from a clock gate keep the ``BUFx4`` step of about 55 ps, and the rounding down of each count left them 50 ps below the target. The macro taps, which came after the leaf delays, then loaded the upper levels of the ungated tree and moved the latest arrival to 525.4 ps, so the tree left the stage with 440.6 to 525.4 ps and setup TNS -34.3 ns before repair. Commit 5e4f451 moved the macro taps ahead of the leaf delays and rounded each count to the nearest step as long as the leaf stays below the latest arrival (trial 3). The macro taps were still chosen from an estimate that leaves out the wire from a higher level of the tree to the macro, so a tap predicted at -34.6 ps came out at +18 ps. The next commit times every macro on each of the four levels nearest its leaf, all six at once, and takes the level nearest 20 ps before the mean register arrival (trial 5). Both trials ran on a copy of the flow outside the build folder, from run 09's placed database, at 3 threads:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Run 08
     - Run 09
     - Trial 3
     - Trial 5
   * - macro clock against the register mean, SS
     - +8 to +48 ps
     - -21.5 to +28.5 ps
     - +11.7 to +26.4 ps
     - -20.1 to -10.2 ps
   * - leaf delay cells
     - 246
     - 711
     - 872
     - 1,001
   * - register arrivals at SS after the tree
     - 460.0 to 524.9 ps
     - 450.8 to 512.5 ps
     - 440.6 to 493.3 ps
     - 442.1 to 500.9 ps
   * - setup at SS before repair, WNS and TNS
     - -113.3 ps, -18.6 ns
     - -118.6 ps, -48.7 ns
     - -104.5 ps, -37.3 ns
     - -92.3 ps, -30.7 ns
   * - setup at SS after repair
     - -4.8 ps, -57.4 ps
     - -4.2 ps, -17.9 ps
     - -3.6 ps, -15.8 ps
     - -5.0 ps, -12.4 ps
   * - register arrivals at SS after repair
     - 455.1 to 519.2 ps
     - 443.7 to 515.4 ps
     - 436.5 to 492.9 ps
     - 440.1 to 498.4 ps
   * - worst register clock-pin slew at SS
     - 63.0 ps
     - 82.1 ps
     - 71.2 ps
     - 71.2 ps
   * - hold buffers, counted by class
     - 3,836
     - 1,308
     - 1,192
     - 1,111
   * - of them scan link, input port, macro input, crossing, gate domain
     - 2,515, 565, 315, 2, 439
     - 157, 513, 207, 73, 358
     - 163, 537, 60, 73, 359
     - 202, 526, 7, 74, 302

Trial 5 is the flow's clock tree from here on. The input-port class is now the largest: the port budgets count from the mean register arrival, and a register clocked after the mean needs that difference plus the 8 ps uncertainty and its hold time from the port path. In run 08 the ``ld_data`` gate domain was clocked 29 ps after the mean. In trial 5 the 64 registers behind ``ld_data`` are clocked 20.3 ps before to 7.4 ps after the mean (median 20.1 ps before), so lateness is not the cause there. The path from ``ld_data[5]`` shows it: the input delay counts from the reference register's clock arrival taken early (442.0 ps at SS with the 5% derate), the capture register's arrival is taken late (510.1 ps), and a port path gets no common-path credit, so about 47 ps of the hold requirement at SS (34 ps at FF) is the derate on the two insertion delays:

.. code-block:: text

   Startpoint: ld_data[5] (input port clocked by clk)
   Endpoint: u_regfile/ld_data_q[5]$_DFF_P_
   Corner: slow
    442.0  442.0   clock network delay (propagated)
      0.0  442.0 v input external delay
      9.1  451.1 v ld_data[5] (in)
     29.0  480.2 v hold13442/Y (BUFx2_ASAP7_75t_R)
     ...
      0.1  607.2 v u_regfile/ld_data_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    510.1  510.1   clock network delay (propagated)
      8.0  518.1   clock uncertainty
      4.3  522.4   library hold time

The input-port class therefore follows from the port budgets, which count from the mean register arrival, and the 5% derate on about 470 ps of insertion delay. Only a shorter clock tree would remove it, and this release does not shorten the tree.

ECO by swaps, tried on run 08's routed database
-----------------------------------------------

The eco stage now closes by flavour swaps first and routes nothing when they suffice. On run 08's routed database (old constraints) the swaps reached setup +7.1 ps and hold +2.1 ps with 519 cells to SLVT and 4 one flavour slower, but 38 pins stayed over the slew limit (56 before), so the stage fell back to repair and a full route as in run 08. The route stage now repairs slew and capacitance at global route with a 15% margin, so that fewer pins exceed the limit after detailed route.

Route stage
-----------

The route stage of run 09 (the clock tree of the 20 + 20 ps window) took 6,486 s at 12 threads (run 08: 5,965 s), with the repair at global route ending at SS -31.2 ps, TNS -1,396.7 ps (run 08: -16.4 ps, -548.9 ps). After detailed route and extraction, read the way the eco stage reads it (parasitics before the SDC): setup SS -40.0 ps, TNS -1,613.9 ps, hold SS -11.9 ps, FF -4.3 ps, and 118 pins over the slew limit, up to 440 ps (run 08: -23.0 ps, 56 pins). The crossing check on that database found the clock pins at 16 ps of transition at SS with the drivers (8 ps at FF), against 123 and 13 ps in run 08, and the crossings within about 11 ps of the drivers case with ideal edges over the band of 10 to 40 ps. Its misses are hold at SS from the ``rst_n`` port (referenced to ``clk``) into ``aclk`` registers, -11.9 ps with the drivers and -21.3 ps at the worst band ends, which the eco stage's hold repair is to remove.

The worst slew pins are scan inputs at the far end of links between two clusters of one gate domain in one band, such as ``u_muldiv/u_divider/quotient_digits[19]`` driving the SI of ``quotient_digits[129]`` 56 um away at 423 ps. The chains are now walked from nearest to nearest within each domain, which shortens the 15 ``clk`` chains' links from about 32.4 mm to 24.0 mm in all (longest link 120 um against 105 um), and the route stage repairs slew once more after the timing repair at global route. Neither change has run through the route stage yet.

A sixth clock tree trial ran the flow at commit 02602c2 from run 09's globally placed database (stitch, legalization and clock tree, 3 threads). The nearest-neighbour chains brought the scan-link class from 202 to 273 hold buffers, as shorter links carry less wire delay, and the new legalization changed the tree:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Trial 5
     - Trial 6
   * - leaf delay cells
     - 1,001
     - 1,558
   * - register arrivals at SS after repair
     - 440.1 to 498.4 ps
     - 458.4 to 516.7 ps
   * - setup at SS before repair
     - -92.3 ps, -30.7 ns
     - -129.6 ps, -44.4 ns
   * - setup at SS after repair
     - -5.0 ps, -12.4 ps
     - -3.2 ps, -6.8 ps
   * - worst register clock-pin slew at SS
     - 71.2 ps
     - 76.9 ps
   * - delay cells on ``aclk``
     - 11
     - 12
   * - hold buffers: scan link, input port, macro input, crossing, gate domain
     - 202, 526, 7, 74, 302
     - 273, 505, 4, 66, 312
   * - hold buffers in all
     - 1,111
     - 1,160

The eco stage's swaps reached setup +6.0 ps and hold -4.3 ps with 555 cells to SLVT and 7 one flavour slower, but left 75 pins over the slew limit, so the stage took them back and went on to repair and a full route.

ECO, recovery and sign-off
--------------------------

The eco stage took 4,612 s (run 08: 7,554 s): repair on the route stage's extraction (one slew pin left, 194 cells new or changed), every net routed again from the kept guides with no incremental attempt (0 router violations), then 122 cells to SLVT for setup +5.2 ps at SS, hold +7.8 ps at SS and +8.6 ps at FF, no slew or capacitance violation. Leakage recovery took 1,615 s (SLVT 30.7% to 5.1%), and the speed stage moved 12 cells. The stages after route ran by hand with the Makefile's commands, since this build folder's stage hashes no longer matched the committed clock tree settings, and so did ``make signoff``'s checks:

- eco database, sign-off's timing and electrical checks: setup SS +5.2 ps, hold SS +8.9 ps; ``clocks`` failed on port skew, ``u_seq/inflight[0][3]`` 52.7 ps after the mean at SS against 52.1 ps allowed, a register that a leaf delay had overshot past the former latest arrival (the window since changed, see above).
- final database: ``SIGNOFF FAIL dfu (not signed off): 28 passed; failed: clocks, record``. Clocks as above; record because the wire length moved from run 08's 565,610 um to 584,310 um. Setup SS +5.0 ps, TT +152.1 ps, FF +218.1 ps; hold SS +19.4 ps, TT +11.4 ps, FF +5.6 ps; shift setup +5.02 ns; clock skew 84.4 ps, clock slew 49.1 ps; power 47.6 mW, leakage 1.34 mW; Vt 5.0% SLVT, 10.1% LVT, 84.8% RVT.
- own checks: floorplan, scan shift, reset X, Vt count, M7 reservation and the two slack comparisons (0.5 ps largest) passed, and ``own_check_faults.sh`` saw all seven checks fail on their bad inputs. The hold-buffer count was 1,527 (scan link 243, input port 517, macro input 222, crossing 159, gate domain 386) against run 08's 4,274. The crossing check passed on the eco database and failed on the final one in one case: ideal edges with 10 ps at ``clk`` and 40 ps at ``s_axi_aclk``, ``aclk`` to ``clk`` setup at SS -4.1 ps at ``u_regfile/g_queue[0].u_wrq/g_entry[6].next_entry[30]``. The flow closes the crossings only with the drivers, so the Vt recovery spent margin that the mixed band ends needed.

Since then the band is 10 to 30 ps, over which a root buffer's delay at SS changes by up to 7.5 ps, and the inter-clock uncertainty carries 8 ps for it (58 ps setup, 36 ps hold), so that the flow itself closes the crossings for any pair of transitions in the band.

Detailed route repeatability
----------------------------

The clean rebuild of release 1.0 on another machine repeated run 08 through the repair at global route and differed from detailed route on. In run 08 antenna repair found no violation and changed nothing, so the first step that can differ is ``detailed_route``. Run 09's routed database was stripped of its wires, keeping its guides, and routed through iteration 0 twice at 12 threads: both runs reported the same counts at every tenth (5,076, 10,798, 14,304, 17,999) and 26,248 violations after iteration 0. A third run at 8 threads reported the same counts up to 70% and was then stopped when the machine ran out of memory with sign-off running beside it, so thread-count dependence is not settled.
