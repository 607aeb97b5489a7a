First detailed route
====================

Runs ``make final THREADS=12`` from the tree of run 04 with the leaf delay cells (flow of commit baaa7e8). The ``route`` stage first buffers ``scan_en`` and splits the tie cells, then routes globally in resistance-aware mode, repairs, and routes in detail.

Repairs before routing
----------------------

``scan_en`` reached 9,151 pins from its port with no buffer, because the functional SDC holds it at 0 and neither ``buffer_ports`` nor ``repair_design`` touches a net under case analysis. Its slew read 97 ns. Synthesis also left 16 tie cells driving 741 pins across the multiplier, with input slews near 570 ps against the 320 ps limit. The stage now puts a BUFx4 at the port, runs ``repair_design`` with the case analysis lifted (174 buffers in one net) and gives each constant input its own tie cell (357 TIELO, 384 TIEHI).

Result
------

.. code-block:: text

   Timing at global route
   Corner slow: setup WNS -136.1 ps, TNS -11575.5 ps, hold WNS 8.6 ps, TNS 0.0 ps
   Timing after repair at global route
   Corner slow: setup WNS -16.4 ps, TNS -548.9 ps, hold WNS 11.5 ps, TNS 0.0 ps
   Corner fast: setup WNS 221.1 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:21:29, elapsed time = 00:51:06, memory = 27784.48 (MB), peak = 32435.02 (MB)
   Design area 13499 um^2 57% utilization.
   Timing after detailed route, extracted
   Corner slow: setup WNS -22.7 ps, TNS -392.7 ps, hold WNS 12.9 ps, TNS 0.0 ps
   Corner fast: setup WNS 227.6 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS, ps
     - Fast hold WNS, ps
     - Cells added
   * - after cts repair
     - -4.8 / -57.4
     - +5.9
     - 246 leaf delay, 3,836 hold buffers
   * - global route, after repair
     - -16.4 / -548.9
     - +4.6
     - 174 scan enable, 741 tie, 61 repair, 231 hold buffers
   * - detailed route, extracted
     - -22.7 / -392.7
     - -1.2
     - 

Global routing had no overflow after its extra iterations (M2 52%, M3 42%, M7 10% of capacity). Detailed routing took 51 minutes at 12 threads and ended with no violation and no antenna violation. The routed design has 567,324 um of signal wire and 950,335 vias, 13,499 um2 of standard cells (57% of the core, macros and taps included). The clk register arrivals spread over 455 to 519 ps at SS and the ``aclk`` mean sits 19 ps after the ``clk`` mean. The worst register clock-pin slew after the tree is 63.0 ps at SS.

The remaining setup misses are on the divider's remainder register and the register file's bypass path. They go to the ``eco`` stage, which repairs on the extracted parasitics and routes the touched nets again.

Sign-off
--------

The database was filled and streamed to GDS without the ``eco`` and ``leakage`` stages, and ``signoff run signoff/dfu.toml`` (signoff 1.6d) ran on it in 21 minutes at ``-j 6``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 52 pins over; worst u_muldiv/u_multiplier/_08752_/A 0.4902 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.02271 ns, u_regfile/op_b[86]$_DFF_P_/QN to u_muldiv/u_divider/remainder[129]$_DFFE_PP_/D; 43 of 18662 endpoints miss
           fail hold/func/FF: -0.001204 ns, ... to u_regfile/rf_s_odd/u_mem/wdata_in[6]; 1 of 18662 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL dfu (not signed off): 26 passed; failed: slack, electrical, record

Every other check passed: function (bench, coverage, mutants, gatesim, goals), logic (size, equiv, rtl, structure, crossings), layout (placement, macros, grid, routing, power, ir), decks (drc, lvs) and timing (corners, parasitics, clocks, sdc, constrained, exceptions). Main figures: clock slew 43.3 ps at TT, clock skew 74.4 ps, port skew 42.7 ps, power 49.1 mW on the workload at SS (40.9 mW of it in the macros' typical view), IR drop 12.58 mV (1.996%), 0 router and DRC violations, 26,602 markers in rules that stock blocks break too. The project's own checks on the same database passed: the Vt count (29.1% SLVT, 8.9% LVT, 62.0% RVT), the M7 reservation check (no shape on the 970 reserved tracks) and the scan shift simulation through all 16 chains.

The slew misses are nets that the global-route estimate read short. The ``eco`` stage now runs ``repair_design`` before ``repair_timing`` on the extracted parasitics. Its first attempt stopped with RSZ-0074 because an incremental global route after ``read_db`` holds no routes for the buffer placer. The second repaired without a global route loaded (18 slew nets with 9 buffers, 30 cells resized for setup to +5.6 ps, 37 hold buffers to +5.1 ps, on the flow's extraction), unrouted the 480 touched nets and built guides with a full global route, but the detailed router then read 1,723,486 violations at 70% of its first pass, with the old wires kept, and was stopped. The stage now removes every signal wire after the repair and routes the whole design again, which the route stage does in about 50 minutes.
