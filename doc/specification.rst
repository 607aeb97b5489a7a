Suwon-DFU specification
=======================

Suwon-DFU is the decimal floating-point unit of one core of an eight-core server processor. It executes decoded decimal64 and decimal128 add, subtract, compare, quantize, multiply and divide in the densely packed decimal encoding of IEEE Std 754-2008, holds the core's 128 physical decimal registers for two SMT threads, and is delivered as one flat ASAP7 macro, top module ``dfu``, closed at 960 MHz at the slow corner (SS, 0.63 V, 100 C) with hold also met at the fast corner. What you see at the pins is specified to the cycle in the interface document (Suwon-DFU interface). This document gives the design behind it, its floorplan and clocking, and derives the main sizes and margins.

Block diagram
-------------

.. code-block:: text

      west strip          register-file column                   east
   +-------------+  +------+---------------------+------+  +--------------------+
   | issue reg   |  | A ev |  spine: bypass,     | A od |  | add pipeline       |
   | sequencer   |  +------+  DPD decode, operand +------+  | EX AL1 AL2 AD1 AD2 |
   | completion  |  | B ev |  registers, write   | B od |  | NM RN              |
   | reg         |  +------+  queues, encoder    +------+  +--------------------+
   |             |  | S ev |                     | S od |  | multiplier/divider |
   +-------------+  +------+---------------------+------+  +--------------------+
      pins: iss_, cmp_ (west)   ld_, st_ (south)   s_axi_ (north)   scan_ (east)

The register file is held as even and odd banks with one copy of each bank per read port: copy A for operand A, copy B for operand B and copy S for store reads. That gives six 64-word by 64-bit 1R1W macros (``fakeregfile_64x64``). Results and loads reach them through one write queue per bank, which writes each entry into all three copies of its bank.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``dfu``
     - top: ports, result mux, scan ports
   * - ``dfu_reset``
     - registers for ``rst_n`` (sampled on ``aclk``, then on ``clk``) and ``s_axi_aresetn``
   * - ``dfu_seq``
     - issue register, readies, write-queue hold-off, multiply/divide occupancy and completion-slot reservation, trap rule, completion registers, event counters, debug-read slot
   * - ``dfu_regfile``
     - six macros behind ``dfu_sram_64x64``, write queues ``dfu_wrq``, bypass, ``dfu_dpd_dec`` into the operand registers, ``dfu_dpd_enc`` at write-back, store path
   * - ``dfu_addpipe``
     - add, subtract, compare, quantize: exponent compare, 136-bit digit alignment, 34-digit BCD adder, leading-zero normalization, rounding
   * - ``dfu_muldiv``
     - iterative carry-save multiplier with precomputed multiples, and radix-10 digit-recurrence divider on the same multiples
   * - ``dfu_axi``
     - AXI4-Lite slave on ``aclk``: configuration, trap enables, debug reads, counter reads
   * - ``dfu_clock_gate``
     - wrapper of the kit's ``ICGx1`` cell, on every register bank of 8 bits or more, test enable on ``scan_en``

Internally an operand travels unpacked: sign, infinity and NaN bits, the biased exponent of its format (14 bits), and 34 BCD digits of coefficient (decimal64 uses the low 16). A NaN carries its payload in the coefficient.

Pipelines
---------

An operation transferred at edge *t* moves through these registers. Multiply and divide share the first three.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Stage
     - Work
   * - *t*
     - IS
     - issue register and operation decode
   * - *t* + 1
     - RD
     - read addresses into copies A and B (both banks)
   * - *t* + 2
     - OP
     - bypass against the write queues, format select, DPD decode, operand registers
   * - *t* + 3
     - EX
     - exponent difference, swap, special operands
   * - *t* + 4, *t* + 5
     - AL1, AL2
     - 136-bit digit alignment shift and sticky
   * - *t* + 6, *t* + 7
     - AD1, AD2
     - 34-digit BCD add, carry resolution, complement
   * - *t* + 8
     - NM
     - leading-zero count and normalization shift
   * - *t* + 9
     - RN
     - rounding, exponent adjust, flags and condition code
   * - *t* + 10
     - WB
     - DPD encode, trap decision, write-queue entry
   * - *t* + 11
     - CM
     - completion register, sampled outside at *t* + 12

The multiplier precomputes the multiples of the multiplicand in one stage, reduces the partial products of ``MUL_DIGITS`` (*D*) multiplier digits one stage ahead of the accumulator, and adds them into the shifted sum-and-carry register with a decimal 4:2 carry-save addition in one cycle. That loop runs ceil(16 / *D*) cycles on decimal64 and ceil(34 / *D*) on decimal128. A two-stage carry-propagate add, rounding and the output register follow, and they overlap the next operation's accumulation, so a multiply's occupancy is its loop count and its latency is its loop count plus 13. The divider normalizes both coefficients, then retires one quotient digit every two cycles (one cycle to select the digit, one to subtract the multiple), 17 digits on decimal64 and 35 on decimal128, removes trailing zeros of an exact quotient down to the ideal exponent, and rounds. Its occupancy is twice the digit count plus 2 and its latency twice the digit count plus 15. Each latency is the occupancy plus 13 rather than plus 12, so the add that the sequencer holds off for a multiply's or divide's completion slot never falls on the edge at which the next multiply or divide may transfer, and back-to-back multiplies keep their occupancy as their issue interval.

``MUL_DIGITS`` is a parameter of ``dfu`` with its default set in the RTL and never overridden. It may be set from 2 to 8. It is 2, the smallest value, which at the first synthesis gave the design nearest the earlier size plan (run record 01). The size plan in section Size is for this value.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 1041.6 ps
     - core: every unit, the register file, the sequencer
   * - ``aclk``
     - ``s_axi_aclk``
     - 2083.2 ps
     - AXI4-Lite slave, ``rst_n`` sampling register

The core clock is taken at 3:10 from the 3.2 GHz memory clock. ``aclk`` is divided by two outside the block and rises with every other edge of ``clk``, so the two are timed as one synchronous family and every path between them is a single-cycle path of ``clk``. No synchronizer is used.

The rule for driving the two clock pins depends on the clock trees of a built database, so it is given once, with the database that is handed over, in the Suwon-DFU integration notes, section Clocks. That database is release 1.0 (run 08, commit 8f219f6), whose pins drive their trees directly. The current flow, described below, builds other trees at the pins. No database that it builds has been signed off and released, and none has a clock-pin rule.

In the current flow each clock pin drives one ``BUFx12`` root buffer placed at the pin, so the two pins present the same load, and an outside driver or an ideal edge delays both trees alike. Its constraints time the paths between the two clocks with 58 ps of setup and 36 ps of hold uncertainty in both directions. That is the clocks' own 30 and 8 ps, which inter-clock uncertainty replaces, plus 20 ps for an offset between the edges at the two pins and 8 ps for the root buffers' delay, which at SS changes by up to 7.5 ps between pin transitions of 10 and 30 ps. These are the margins to which the flow closes the crossings, not a rule for the top. Below the root buffers the trees are built by the layout flow:

- Sinks are clustered and buffered by the tree builder. The six macros are taken off the tree while it is built and then hung on a buffer of their own, tapped from the level of the ``clk`` tree whose arrival lies nearest the mean register arrival.
- Register leaves of ``clk`` that arrive more than 35 ps before the latest get delay cells up to 20 ps before it, which bounds the skew between clock-gate domains. A leaf buffer whose registers are all early is delayed at its input by ``BUFx2`` cells of 20 to 25 ps each at SS. Other early registers get a ``BUFx4`` of about 55 ps beside them, only where that keeps them below the latest arrival. The macro taps are set before the leaf delays, since they load the upper levels of the tree.
- ``aclk`` is delayed against ``clk`` (or ``clk`` against ``aclk``) by delay cells after its root buffer. Their number is the one that leaves the largest worst slack over the register paths between the two clocks, setup and hold, both directions, at the slow and the fast corner together, since one count has to suit both corners.

In scan shift (mode ``shift``) both clocks run at 10 ns and ``scan_en`` is held at 1. The 16 chains never mix the two clock domains: chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``aclk`` flip-flops.

Within each clock, the chains are ordered clock-gate domain by domain, so that a flip-flop's scan input comes from a flip-flop behind the same clock gate wherever the chain allows. Each domain is walked from its first flip-flop in band order (bands 4.32 um high) always on to the nearest one left, the next domain is the one whose first or last flip-flop lies nearest the end of the walk so far, and the walk is cut into chains of equal length (within one flip-flop). A scan link between two gate domains sees their skew as hold, while a link within one domain sees almost none.

``rst_n`` is sampled by an ``aclk`` register and registered once more on ``clk`` before it acts, so the AXI side sees a core reset at the same edge as the core and can hold off core-domain accesses. ``s_axi_aresetn`` is registered once on ``aclk``. The exact edges, the minimum lengths (4 ``clk`` cycles and 2 ``aclk`` cycles) and what each reset clears are in the interface document. Each minimum length covers the other domain's sampling edge whatever the phase: 4 ``clk`` cycles always contain two ``aclk`` edges.

Write queues
------------

Each bank has one in-order queue of 14 entries. Every read (operand A, operand B, store, debug) compares its register address with the valid entries of its bank's queue and with the entry written into the macros at the same edge, which stays visible for one more cycle, and takes the youngest match. Data that a macro reads at the edge at which the same word is written is never selected, because the macro's model returns X for it. The bypass mux sits between the macro read data and the DPD decoder.

The queue depth follows from the hold-off rule of the issue port. The sequencer counts, for each bank, the entries queued plus the results in flight, *P*. It lets an operation issue only while *P* + 2 <= 14: one for the operation that it lets in and one for a load that may arrive in the same cycle. A load can arrive every cycle, but while the queue is not empty it also drains one entry every cycle, so loads raise *P* by at most one beyond what issue allowed. In a stream of adds with no loads, the ten results in flight and one queued entry give *P* = 11, 12 with a multiply in flight, so 14 entries keep adds at one a cycle. The 16-digit and 34-digit formats both need one write per bank per cycle at that rate, which leaves a decimal128 add stream with no room for loads (the interface states the condition).

Size
----

At ``MUL_DIGITS`` = 2 the flow's synthesis gives 89,667 standard cells, 83,279 of them logic cells (cells other than buffers and tie cells), with 9,065 flip-flops and 10,496 um2 of standard-cell area, the same in runs 07 and 08. Layout adds buffers, the clock tree and tie cells, and run 08 (commit 8f219f6) ends with 97,111 placed cells, run 07 with 97,163. The earlier plan put the design at about 48,000 placed cells (49,000 in its list by unit), 7,000 flip-flops and 6,500 um2 of standard cells.

The plan by unit below is the frozen RTL synthesized by ``scripts/unit_sizes.sh``. It repeats the flow's synthesis steps, with the slow-corner libraries of the three flavours, the flow's ABC area script and the same cells excluded, but keeps the hierarchy at the units listed and flattens everything else into them. A unit listed with sub-units counts only the cells outside them. Cells include buffers and tie cells, and the area is standard-cell area without the six macros. You can repeat the table with ``scripts/unit_sizes.sh``, which takes about 2.5 minutes on one core and writes its files to ``UNIT_BUILD_DIR`` (by default /var/cache/dfu-unitsize).

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 9 53

   * - Unit
     - Cells
     - Flip-flops
     - Area, um2
     - What sets the count
   * - ``dfu``, top level
     - 614
     - 0
     - 78.2
     - The result select between the add pipeline and the multiplier/divider, a 2:1 choice over 183 bits of result, operation, flags and condition code.
   * - ``u_reset``
     - 8
     - 3
     - 1.2
     - Three reset registers, two on ``aclk`` and one on ``clk``.
   * - ``u_seq``
     - 2,397
     - 383
     - 289.5
     - Nine 32-bit event counters and their incrementers hold 288 of the flip-flops. The issue, write-back and completion registers and the bank and occupancy counts make the rest.
   * - ``u_axi``
     - 1,011
     - 88
     - 113.6
     - The read mux from the nine counters, the debug data and the configuration registers into the 32-bit read data register, and the register for the upper half of the debug data.
   * - ``u_regfile``, bypass and registers
     - 15,269
     - 587
     - 1,708.3
     - Six 64-bit bypass selects, one for each read port (A, B, S) and bank, each over 15 sources (14 queue entries and the drained entry) matched on their 6-bit addresses, then the low-word select of each port. The flip-flops are the operand registers (two operands of 154 bits and the operation) and the load, store and debug data registers.
   * - ``u_regfile``, write queue, each of two
     - 4,784
     - 1,070
     - 640.9
     - Fourteen entries and the drained entry of 70 bits (6-bit address, 64-bit word), each bit loaded through a three-way AND-OR of shift, result and load.
   * - ``u_regfile``, DPD decoder, each of two
     - 596
     - 0
     - 59.4
     - Eleven declets and the combination field of a 128-bit word into 34 BCD digits and the exponent, with the decimal64 select.
   * - ``u_regfile``, DPD encoder
     - 500
     - 0
     - 43.8
     - The same conversion in reverse, for the write-back result.
   * - ``u_addpipe``
     - 11,557
     - 1,707
     - 1,416.3
     - Seven stage registers carry the two 136-bit coefficients and then the 37-digit sum. The logic is the six-level 148-bit right shift with sticky, the left shifts of X, the 37-digit add with its Kogge-Stone carry network, the leading-zero counts and the 34-digit rounding increment.
   * - ``u_muldiv``, front and multiples
     - 9,977
     - 739
     - 1,051.4
     - The four 140-bit multiple registers (single, double, quadruple, quintuple) and the 136-bit operand shift register, with the doubling and quintupling logic, the 136-bit normalizing shift and its BCD-4221 encoders, the operand classification and the three position units of the rounding scale.
   * - ``u_muldiv``, multiplier
     - 15,802
     - 1,464
     - 1,822.6
     - The carry-save tree. At *D* = 2 the selects take four multiples of 36 digits, two decimal 3:2 adders reduce them to two, and two more add them into the sum and carry in the accumulate loop, each adder a 144-bit XOR, majority and doubling recode. The 68-digit final add, split over two stages, and the registers of the sum, carry, low product, partial products and final digit sums make the rest.
   * - ``u_muldiv``, divider
     - 11,516
     - 780
     - 1,265.7
     - The 35-digit three-operand adder of each step (a 3:2 carry-save stage, digit sums and a Kogge-Stone carry network) and the digit estimate, which compares a window of the three leading remainder digits with nine 10-bit thresholds from the two leading divisor digits. The 140-bit remainder, operand and quotient registers hold most of the flip-flops.
   * - ``u_muldiv``, rounding
     - 7,150
     - 1,134
     - 885.5
     - The 272-bit input register, the 68-digit nonzero and sticky tests, the coarse shift by eight digits into a 168-bit register, the fine shift, the 34-digit increment and the pad and output registers of the result.
   * - sum of the units
     - 86,561
     - 9,025
     - 10,076.5
     -

The units sum to 81,259 logic cells, 2,020 (2.4%) fewer than the 83,279 of the flow's synthesis in run 07, and to 86,561 standard cells against 89,667 (3.5% fewer). Nearly all of the difference lies in the multiplier/divider. The flow keeps every module above 1,000 gate equivalents as a level of its own, among them each carry-save adder, final adder and position unit of the multiplier/divider, and does not optimize across those levels, while the script flattens them into their unit. By top-level instance, with the flow's figures summed over the levels it kept under each instance:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Cells, ``scripts/unit_sizes.sh``
     - Cells, run 07 synthesis
   * - ``dfu`` top level with ``u_reset``
     - 622
     - 622
   * - ``u_seq``
     - 2,397
     - 2,357
   * - ``u_axi``
     - 1,011
     - 1,014
   * - ``u_regfile``
     - 26,529
     - 26,235
   * - ``u_addpipe``
     - 11,557
     - 11,858
   * - ``u_muldiv``
     - 44,445
     - 47,581
   * - standard cells
     - 86,561
     - 89,667
   * - logic cells
     - 81,259
     - 83,279

In the final database of run 07, counted by origin with ``scripts/unit_sizes.sh --placed``, the logic cells grow into the placed cells as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Count
     - Running total
   * - logic cells from synthesis
     - 83,279
     - 83,279
   * - synthesis buffers still in place
     - 703
     - 83,982
   * - buffers of the timing-driven global placement
     - 5,615
     - 89,597
   * - port buffers
     - 303
     - 89,900
   * - clock tree, with the 246 leaf delay cells
     - 1,885
     - 91,785
   * - hold buffers (3,836 at the clock tree, 231 at global route, 255 in the ECO)
     - 4,322
     - 96,107
   * - repair buffers after global placement, 175 of them on the scan enable
     - 315
     - 96,422
   * - tie cells, one for each constant input
     - 741
     - 97,163

Global placement replaces most of the 6,371 buffers that synthesis inserts, so synthesis and placement buffers together stay near that number. The scan swap turns the 9,065 flip-flops into scan flip-flops in place, which adds area but no cells. The 3,748 taps, the six macros and the fill and decap cells are placed as well but are not counted among the 97,163 placed cells.

Floorplan
---------

The first trial outline, a core of 146 by 104 um, was sized from the earlier plan (section Size). The first synthesis came out at about twice the estimated area (run record 01), so a trial core of 185.004 by 132.03 um was sized from the synthesized area, and the design placed on it at 52.3% utilization (run record 02).

The RTL is frozen at the commit that fixed the outline below. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is computed from the placed design of run record 02, whose standard cells, taps and macros cover 12,775 um2. At 54% that asks for 23,657 um2 of core, and at 1.4 to 1 for a core of 181.818 by 129.87 um (3,367 sites by 481 rows, 23,612 um2, 54.1%). With the 2.16 um margin on every side the die is 186.138 by 134.19 um, 24,978 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 1,404 um2
     - six macros of 8.36 by 28 um
   * - measured, first placement
     - 90,127 cells, 11,257 um2
     - ``MUL_DIGITS`` = 2, 9,065 scan flops (run record 02)
   * - trial core
     - 185.004 by 132.03 um
     - 24,426 um2, 52.3% utilization as placed
   * - core at RTL freeze
     - 181.818 by 129.87 um
     - 12,775 um2 / 0.54, 1.4 to 1
   * - die at RTL freeze
     - 186.138 by 134.19 um
     - core plus 2.16 um on every side

The register file is a column in the west third. The even copies stand one above the other on its west side, mirrored so that their pins face east, and the odd copies stand on its east side with their pins facing west, from north to south A, B, S. The macro column is 3 x 28 um plus two gaps of 6.56 um high and stands at the south end of the core, so the queue registers can spill into the band north of it. Between the two macro columns runs the spine, 28 um wide, about 2,350 um2 over the column's height. It holds the register file's logic outside the queues, and the placed design of run record 02 kept its local density at 54.8%, under the 65% allowed. Queue registers may spill into bands north and south of the column. Both macros of a pair face the same part of the spine, because one declet of a decimal128 operand straddles the two halves. Each macro input has room for about five hold buffers. Copy S sits at the south end, above the store pins, and the load pins sit on the south edge below the spine.

West of the column an 8 um strip holds the issue register, the sequencer and the completion register beside their pins. East of the column the add pipeline takes the north half and the multiplier/divider the south half, both fed by the operand registers in the spine. The add pipeline's rounding and encode stages return toward the spine. The AXI slave lies along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - Edge
     - Ports
     - Layer
     - Pins
   * - west
     - ``iss_``, ``cmp_``, ``clk``, ``rst_n``
     - M4
     - 58
   * - south
     - ``ld_``, ``st_``
     - M5
     - 145
   * - north
     - ``s_axi_``
     - M5
     - 100
   * - east
     - ``scan_``
     - M4
     - 33

Signals route on M1 to M7. Every third M7 track, counted from the first track at the die's west edge, is reserved for the core's result and L2 buses that cross the unit and carries no shape of the block. M8 and M9 carry power only, and the M9 straps are the block's supply pins. The grid runs M1 and M2 rails, M5 and M6 straps, narrow M7 straps on the block's own tracks, and M8 and M9 straps. The macros' M4 supply pins are joined by M5 straps over each macro.

Timing budgets
--------------

All budgets are at the slow corner with 5% derate on cells and nets, 10% on the macros (whose Liberty is typical only), 30 ps setup uncertainty and RVT scan flops.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Budget
   * - macro read data to operand register, through bypass and DPD decode
     - 1041.6 - 30 uncertainty - 240 derated clock-to-output and setup = about 740 ps
   * - multiplier accumulate loop
     - one cycle; 1041.6 - 30 - 150 flop overhead, less derate = about 820 ps of library delay
   * - issue input to first register
     - 1041.6 - 520 - 30 = 491.6 ps less setup
   * - completion register to pin
     - 1041.6 - 420 - 30 = 591.6 ps less clock-to-output
   * - load input, store output
     - 1041.6 - 470 - 30 = 541.6 ps
   * - AXI4-Lite input and output
     - 2083.2 - 1000 - 30 = 1053.2 ps
   * - write queue to macro write pins across the column
     - one cycle, with 55 ps of derated hold at every corner

Port budgets count from the mean clock arrival at the registers. The accumulate loop cannot be pipelined, so its sum-and-carry register may use LVT or SLVT flops, counted in the Vt shares.

Power and IR drop
-----------------

The static drop must stay within 2% of 0.63 V, 12.6 mV, on each rail at the slow corner, with 1.5 mW added for each macro. The block is fed only through its M9 straps, so the whole 12.6 mV is the block's own share. Figures come from the sign-off run on the workload's activity and are estimates wherever they rest on the macro's typical-only view. That run counts each macro at its Liberty power on the workload plus the 1.5 mW, about 6.8 mW a macro and 40.9 mW for the six in run 08 (commit 8f219f6), which is more than the 1.5 mW a macro assumed here, so the measured drop is an upper bound for this section's case.

Vt mix
------

Synthesis maps to RVT first, so flip-flops and clock buffers start in RVT, with LVT and SLVT allowed for repair. After timing closes on the routed database, the Vt recovery swaps cells from SLVT to LVT to RVT where slack allows, without moving any cell or wire, until SLVT is at most 35% and RVT at least 30% of the standard cells (taps and fill aside), with setup and hold still met at both corners.
