ECO on the routed database
==========================

Runs the ``eco`` stage of commit f0c0ada at 14 threads on the routed database of run 05. The stage reads the flow's own extraction, repairs slew, setup (5 ps margin) and hold (5 ps margin) on it, legalizes, removes every signal wire and routes the design again.

.. code-block:: text

   Timing on the routed database, extracted
   Corner slow: setup WNS -22.7 ps, TNS -392.7 ps, hold WNS -15.3 ps, TNS -66.1 ps
   Corner fast: setup WNS 242.5 ps, TNS 0.0 ps, hold WNS -4.3 ps, TNS -28.9 ps
   ECO: 46 cells added, 265 cells new or changed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:45:26, elapsed time = 00:47:24, memory = 28769.81 (MB), peak = 33795.62 (MB)
   Timing after the ECO, extracted
   Corner slow: setup WNS -36.3 ps, TNS -64.2 ps, hold WNS 1.6 ps, TNS 0.0 ps
   Corner fast: setup WNS 243.4 ps, TNS 0.0 ps, hold WNS -8.3 ps, TNS -8.3 ps

The repair met its margins on the old wires, and the total setup miss fell from -392.7 to -64.2 ps, but the new route moved the wires of the repaired paths, so the worst setup slack came out 13.6 ps worse and a hold miss of -8.3 ps appeared at FF. Routing the whole design again does not converge on a small repair. The next round must keep the untouched wires: the first attempt, which kept them and routed only the 480 touched nets, stopped at 1.7 million router violations (run 05), so its cause has to be found first.

Sign-off
--------

The ECO database was filled and streamed without the ``leakage`` stage, and ``signoff run signoff/dfu.toml -j 8 --record`` ran on it in 19 minutes:

.. code-block:: text

   fail setup/func/SS: -0.036339 ns, u_regfile/op_b[39]$_DFF_P_/QN to u_muldiv/u_divider/remainder[79]$_DFFE_PP_/D; 12 of 18662 endpoints miss, by 0.06714 ns in all
   fail hold/func/FF: -0.008342 ns, u_muldiv/u_multiplier/accumulator_carry[119]$_DFF_P_/QN to u_regfile/g_queue[0].u_wrq/drained_data[32]$_DFF_P_/SI
   fail slew/func/SS: 34 pins over; worst u_regfile/_19399_/A 0.4598 ns (at most 0.32)
   SIGNOFF FAIL dfu (not signed off): 26 passed; failed: slack, record; open: electrical

The ``record`` failure was the pending row for the missing runs/signoff.csv, which this run wrote; the row is removed. IR drop 12.58 mV (1.997%), power 49.1 mW on the workload, clock slew 43.9 ps at TT, port skew 40.9 ps, 0 router and DRC violations.

Leakage recovery
----------------

The ``leakage`` stage then ran on the ECO database with the same extraction. The SL to L step swapped 23,978 cells and took 260 back, the L to R step swapped 24,904 and took 2,268 back. The worst setup slack stayed at -36.3 ps; TNS moved from -64.2 to -71.2 ps and FF hold from -8.3 to -8.6 ps (the flow's extraction), within the stage's 0.5 ps rule on the worst slack. The shares went from 29.1% SLVT, 8.9% LVT, 62.0% RVT to 4.7%, 10.1% and 85.2%.

Sign-off of the final database (eco, leakage, fill, GDS through ``make final``), ``signoff run signoff/dfu.toml -j 12 --record``, whose figures are in runs/signoff.csv: SIGNOFF FAIL, 26 checks pass. Setup -36.3 ps at SS on 17 endpoints (-130.4 ps in all), hold -8.6 ps at FF and -3.6 ps at TT on scan-in pins, 60 slew pins at SS. The slower flavours added slew and setup misses that the stage's worst-slack rule does not see, so the stage needs a slew and total-slack check as well. The own checks passed on this database: Vt count 4.7% SLVT, 10.0% LVT, 85.3% RVT, M7 reservation, scan shift through all 16 chains, four-state reset simulation.
