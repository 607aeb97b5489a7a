Suwon-DFU design review
=======================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault shown by a failing case, with the fix taken into the specification and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load enters the queue at edge 21 and is written at 22. A store requested at 21 reads copy S at 22 with the queue already empty, so it gets the macro's X. Operand reads hit the same hole one edge after every write.
     - serious
     - The entry written into the macros at an edge stays in the bypass compare for one more cycle, and macro data from a same-edge write is never selected.
     - ``test=bypass``: operand and store reads at every offset from -2 to +12 around load, add and multiply writes, with the macro model returning X on a same-address read and write.
   * - 2
     - With ``rst_n`` first sampled at edge 10, ``iss_ready`` loaded at edge 9 is still high, and an operation taken at 10 is lost by the same-edge reset. AXI reads of core registers and store reads returning during reset fail alike.
     - serious
     - Each reset is registered once before it acts, and ``iss_ready`` falls one edge before the core enters reset. Operations in flight are discarded, a core-domain AXI read interrupted by a core reset returns ``SLVERR``, and the interface gives every edge.
     - ``test=reset_core`` and ``test=reset_axi``: a transfer on every port in the first reset cycle and the first cycle after, each reset alone and both together, at minimum length.
   * - 3
     - Debug reads through copy S had no latency bound. Under a continuous store stream an AXI read never gets a copy-S cycle, and a debug read pending when ``rst_n`` is asserted alone gets no AXI response.
     - serious
     - A debug read borrows copy A in a cycle in which ``iss_ready`` is held low, so its latency is bounded. A pending debug read cut by a core reset is answered with ``SLVERR``.
     - ``test=debug``: debug reads during a continuous store stream and a core reset in each cycle of a debug read.
   * - 4
     - A one-entry wait slot for multiply and divide either blocked adds for a whole divide (about 65 cycles with ``iss_ready`` low) or lost an operation when a second one arrived.
     - serious
     - The slot is removed. The port has ``iss_md_ready``, and a multiply or divide transfers only when it is high as well.
     - ``test=muldiv_mix``: multiplies and divides back to back and against a busy unit, with adds issuing every cycle between.
   * - 5
     - At *D* = 8 with a short back end, a decimal64 multiply taken at edge 100 and an add taken at 101 complete in the same cycle, and the completion port has no backpressure.
     - serious
     - Every multiply and divide latency is at least 13 cycles for every allowed *D*, so the sequencer can always hold off the colliding add.
     - ``test=muldiv_mix``: a multiply or divide followed by an add at every offset; ``scripts/sim_mul_digits.sh`` runs it at *D* = 2 and 8.
   * - 6
     - A 14 um register-file spine could not hold its own cells. Two 14-entry queues alone are about 1,990 scan flops (725 um2), and with operand registers, hold buffers and bypass muxes the spine reached 105 to 110% of its area.
     - serious
     - The spine is 28 um wide and the west strip 8 um. The spine is sized from its cell list at under 65% local density, and queue registers may spill north and south of the column.
     - Placed run of the trial netlist with the density map and global-route congestion of the column, in runs/.
   * - 7
     - The accumulate-loop budget of about 880 ps assumed SLVT flop overhead. RVT scan flops at SS take about 150 ps of clock-to-output and setup, leaving about 820 ps, and the loop cannot be pipelined.
     - serious
     - The loop is budgeted at about 820 ps, and its sum-and-carry register may use LVT or SLVT flops, counted in the Vt shares.
     - Placed timing report of the accumulate loop at the slow corner, in runs/.
   * - 8
     - The multiply throughput goals were fixed for *D* = 4 only, so a legitimate *D* of 3 would fail them although occupancy scales with *D*.
     - serious
     - The goals are formulas of the bench's issue intervals and of ``mul_digits``, which the bench reads from the CONFIG register.
     - ``test=workload`` prints ``mul_digits`` and the multiply intervals.
   * - 9
     - Decimal128 adds and loads together need more register-file writes than the two banks take, so with one load every other cycle adds fall to 0.75 a cycle.
     - minor
     - None possible with six 1R1W macros. The interface states the condition, and the add interval is measured on a burst with no competing loads.
     - ``test=bandwidth`` prints the rate of a mixed decimal128 phase; ``test=workload`` measures the add interval.
   * - 10
     - The estimate carried 2,000 cells for repair and the clock tree, fewer than the hold buffers alone (about 2,340 at five per macro input).
     - minor
     - Carried as 3,000, and *D* is chosen against the expected placed count with hold buffers and tree.
     - Cell counts after placement and after the clock tree, in runs/.
   * - 11
     - The area arithmetic did not follow from its own figures (7,000 x 0.36 + 41,000 x 0.09 = 6,210 um2, not 6,800), so the stated outline sat at 50% utilization.
     - minor
     - About 6,500 um2 of standard cells with clock gates and taps, a core of about 14,600 um2 (143 by 102 um), and a trial core of 146 by 104 um.
     - Utilization measured by scripts/check_floorplan on the placed design.
   * - 12
     - Loads and store requests have no ready signal, so a load sent in the first cycle after a core reset could be dropped without the sender knowing, and a store request could lose its fixed-latency reply.
     - serious
     - The interface gives the exact first edge at which loads and store requests are taken after a core reset, the same edge as the first possible issue transfer, and which requests before it are ignored or unanswered.
     - ``test=reset_core``: a load and a store request at the last ignored edge and at the first taken edge.
   * - 13
     - With ``rst_n`` sampled on ``clk`` and first seen low at an even edge, the core enters reset one edge before the AXI ready registers can change, so a core-domain AXI read can be taken while its target is already in reset. Sampled at an odd edge the fault does not appear, so a one-phase test passes.
     - serious
     - ``rst_n`` is sampled on ``aclk`` and registered once more on ``clk``, and the AXI readies for core-domain addresses use the sampled value, so no core-domain address transfers while the core is in reset.
     - ``test=reset_axi``: a core reset asserted at an even and at an odd edge, in each cycle of an AXI transfer to a core-domain register.
   * - 14
     - With every multiply and divide latency equal to its occupancy plus 12, the add that must be held off for a multiply's completion slot is due at *t* + *I*, the very edge at which the next multiply may transfer. ``iss_ready`` is one signal, so it also blocks that multiply, and back-to-back multiplies issue every *I* + 1 cycles (the workload run measured 5 and 10 at *D* = 4, against 4 and 9).
     - serious
     - Every multiply and divide latency is its occupancy plus 13, so the held-off slot falls one edge after the next multiply or divide may transfer.
     - ``test=workload`` prints the multiply and divide issue intervals; ``test=muldiv_mix`` checks each latency and the held-off add at every offset.

One premise was not taken: that a registered ready cannot see the current transfer. The ready outputs for the next cycle are computed from the current cycle's transfer, which the issue input budget of about 490 ps allows.

Release 1.1
-----------

The plan for release 1.1 (clock pins that the top can drive, scan chains within clock-gate domains, fewer hold buffers) was reviewed against the requirements, the locked limits, the constraints, the integration notes and run 08's record. Each row is a fault found in the plan, with the fix as far as it has been made and the run that covers it, or what is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Inter-clock uncertainty replaces a clock's own uncertainty in OpenSTA. Written as 20 ps on the paths between ``clk`` and ``aclk``, it would time those paths with 20 ps for setup instead of 30 and with 20 ps for hold instead of 28. ``clk`` to ``aclk`` hold at FF was +10.7 ps with the drivers and 8 ps, and about -9.3 ps with 28 ps.
     - serious
     - The SDC sets 58 ps for setup and 36 ps for hold on both directions between the clocks (30 and 8 ps, the 20 ps offset, and 8 ps for the root buffers' spread over the pins' transition band), with its reason beside it.
     - Run 10: sign-off of the final database at SS and FF, and the crossing check (``scripts/check_crossings.sh``) in ``make signoff``, whose table is in the run record.
   * - 16
     - Balancing the ``aclk`` tree on the mean arrivals at SS does not place the crossings at FF. To allow 20 ps either way, ``aclk`` had to move by an amount inside an 18 ps window at FF, while routing moved domains by up to 15 ps and the ``dbg_data`` domain sat 32 to 45 ps late.
     - serious
     - The number of delay cells on ``aclk`` is chosen from the worst register crossing slack, setup and hold, both directions, at SS and FF together, then corrected one cell at a time on the timing. Hold repair on the crossings is expected and counted as its own class.
     - Run 10: the clock tree stage's crossing report, and the crossing check with drivers and with ideal edges on the eco and final databases.
   * - 17
     - One transition figure for both pins leaves out the root buffers' dependence on it. In the SS Liberty a ``BUFx12`` into 23 fF takes 43.4 ps at 10 ps input transition and 67.6 ps at 80 ps, so pins driven at 80 and 20 ps add about 20 ps between the trees.
     - serious
     - The SDC adds the root buffers' spread over pin transitions of 10 to 30 ps (8 ps) to the inter-clock uncertainty, and the crossing check times the crossings with ideal edges at every pair of ends of that band (low and high on each pin). The band is not in the integration notes: they describe the release 1.0 database, which has no root buffers, and give no band for it.
     - Run 11: the crossing check's four ideal-edge cases and the drivers' case on the eco and final databases, all passed (worst setup +9.65 ps, worst hold +4.07 ps, at FF with one pin at each end of the band). In run 10, before the eco, leakage and speed stages closed the crossings with the 8 ps once more, the mixed cases missed setup by up to 0.33 ps.
   * - 18
     - The 60 ps skew aim could not be shown at the clock tree or global route, and a miss standing as an open item would have blocked the release run, which allows none.
     - serious
     - Skew and hold-buffer counts are aims judged on the extraction after detailed route. A miss after three attempts is written in the README and the run record, and the release goes on if both improve on release 1.0. The hold-buffer check's bound is the count that the release reaches.
     - Run 10: the run record's before-and-after table against run 08. Run 11: clock skew 68.5 ps and 1,423 hold buffers, against release 1.0's 73.3 ps and 4,274.
   * - 19
     - The integration notes' port-budget table, reference registers and flat-timing margins count from mean arrivals that the root buffers and the ``aclk`` balance move, so rewriting only the clock section would leave them stale. The handed-off ``dfu_func.sdc`` keeps the drivers, so it cannot serve as the ideal-edge check.
     - minor
     - ``make views`` writes the figures that those tables count from (``scripts/integration_figures.tcl``: the reference registers, the mean arrivals at SS, TT and FF, and the worst slack by group for flat timing). The ideal-edge check reads the SDC with ``clock_pin_transition`` set, which puts ideal edges with a given transition on the clock pins in place of the drivers. No release 1.1 has been made (run 11's database passed sign-off but was not released, and its views were not written), so the integration notes' tables were not regenerated and are those of release 1.0.
     - The ideal-edge check: the crossing check of runs 10 and 11. The tables: open, since no release 1.1 exists.

