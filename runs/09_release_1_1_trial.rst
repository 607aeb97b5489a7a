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

The leaf-delay window was narrowed from 35 + 30 ps to 20 + 20 ps for the skew aim. It took 711 delay cells against 246 and did not narrow the window: the register arrivals at SS after the tree ran from 450.8 to 512.5 ps (run 08: 460.0 to 524.9 ps). A leaf just below the threshold gets one ``BUFx4`` of 40 to 58 ps at SS, more than the 40 ps window, so it lands above the former latest leaf (``u_regfile/tag_a_q`` at 537 ps with derate, through ``clkdly_501``), while leaves of 2,747 registers stayed below the threshold after the four rounds. Setup before repair fell to TNS -48.7 ns (run 08: -18.6 ns), and the repair took 61 minutes in place of 35. After repair: SS -4.2 ps, TNS -17.9 ps; hold SS -2.7 ps, FF +3.2 ps; worst register clock-pin slew 82.1 ps at SS. A second clock tree trial (a copy of the flow at commit 75e4fbd with the changes below, run outside the build folder) delayed a leaf buffer whose registers are all early at its input, with a ``BUFx2`` of 20 to 25 ps, and kept every leaf below the latest arrival. After four rounds (530, 62, 4 and 1 cells) the arrivals ran from 420.4 to 490.8 ps. Leaves that hang beside other registers or from a clock gate keep the ``BUFx4`` step of about 55 ps, and the rounding down of each count left them 50 ps below the target. The macro taps, which came after the leaf delays, then loaded the upper levels of the ungated tree and moved the latest arrival to 525.4 ps, so the tree left the stage with 440.6 to 525.4 ps and setup TNS -34.3 ns before repair. Commit after 75e4fbd moves the macro taps ahead of the leaf delays and rounds the count to the nearest step as long as the leaf stays below the latest arrival. That version has not run.

ECO by swaps, tried on run 08's routed database
-----------------------------------------------

The eco stage now closes by flavour swaps first and routes nothing when they suffice. On run 08's routed database (old constraints) the swaps reached setup +7.1 ps and hold +2.1 ps with 519 cells to SLVT and 4 one flavour slower, but 38 pins stayed over the slew limit (56 before), so the stage fell back to repair and a full route as in run 08. The route stage now repairs slew and capacitance at global route with a 15% margin, so that fewer pins exceed the limit after detailed route.
