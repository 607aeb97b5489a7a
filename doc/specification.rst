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

``MUL_DIGITS`` is a parameter of ``dfu`` with its default set in the RTL and never overridden. It may be set from 2 to 8. Its value is chosen at the first synthesis so that the placed cell count with the expected hold buffers and clock tree comes nearest 48,000, and it is recorded in the run records.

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

The core clock is taken at 3:10 from the 3.2 GHz memory clock. ``aclk`` is divided by two outside the block and rises with every other edge of ``clk``, so the two are timed as one synchronous family and every path between them is a single-cycle path of ``clk``. No synchronizer is used. Because every AXI register exchanges data with the core, the two clock trees are balanced against each other.

In scan shift (mode ``shift``) both clocks run at 10 ns and ``scan_en`` is held at 1. The 16 chains never mix the two clock domains.

``rst_n`` is sampled by an ``aclk`` register and registered once more on ``clk`` before it acts, so the AXI side sees a core reset at the same edge as the core and can hold off core-domain accesses. ``s_axi_aresetn`` is registered once on ``aclk``. The exact edges, the minimum lengths (4 ``clk`` cycles and 2 ``aclk`` cycles) and what each reset clears are in the interface document. Each minimum length covers the other domain's sampling edge whatever the phase: 4 ``clk`` cycles always contain two ``aclk`` edges.

Write queues
------------

Each bank has one in-order queue of 14 entries. Every read (operand A, operand B, store, debug) compares its register address with the valid entries of its bank's queue and with the entry written into the macros at the same edge, which stays visible for one more cycle, and takes the youngest match. Data that a macro reads at the edge at which the same word is written is never selected, because the macro's model returns X for it. The bypass mux sits between the macro read data and the DPD decoder.

The queue depth follows from the hold-off rule of the issue port. The sequencer counts, for each bank, the entries queued plus the results in flight, *P*. It lets an operation issue only while *P* + 2 <= 14: one for the operation that it lets in and one for a load that may arrive in the same cycle. A load can arrive every cycle, but while the queue is not empty it also drains one entry every cycle, so loads raise *P* by at most one beyond what issue allowed. In a stream of adds with no loads, the ten results in flight and one queued entry give *P* = 11, 12 with a multiply in flight, so 14 entries keep adds at one a cycle. The 16-digit and 34-digit formats both need one write per bank per cycle at that rate, which leaves a decimal128 add stream with no room for loads (the interface states the condition).

Floorplan
---------

The plan's trial outline was a core of 146 by 104 um, sized from the estimate below. The first synthesis came out at about twice the estimated area (run record 01), so a trial core of 185.004 by 132.03 um was sized from the synthesized area, and the design placed on it at 52.3% utilization (run record 02).

The RTL is frozen at the commit that fixed the outline below. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is computed from the placed design of run record 02, whose standard cells, taps and macros cover 12,775 um2. At 54% that asks for 23,657 um2 of core, and at 1.4 to 1 for a core of 181.818 by 129.87 um (3,367 sites by 481 rows, 23,612 um2, 54.1%). With the 2.16 um margin on every side the die is 186.138 by 134.19 um, 24,978 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - flip-flops
     - about 7,000
     - pipeline registers, queues, iteration state
   * - placed cells
     - about 49,000
     - 9,000 register file, 15,000 add pipeline, 19,000 multiplier/divider, 3,000 sequencer and AXI, 3,000 hold buffers, repair and clock tree
   * - standard-cell area
     - about 6,500 um2
     - 7,000 scan flops at 0.36 um2 and 41,000 other cells near 0.09 um2 give 6,210 um2, plus clock gates and taps
   * - macro area
     - 1,404 um2
     - six macros of 8.36 by 28 um
   * - core area at 54%
     - about 14,600 um2
     - (6,500 + 1,404) / 0.54
   * - core outline
     - about 143 by 102 um
     - 1.4 to 1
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

The register file is a column in the west third. The even copies stand one above the other on its west side, mirrored so that their pins face east, and the odd copies stand on its east side with their pins facing west, from north to south A, B, S. The macro column is 3 x 28 um plus two gaps of 6.56 um high and stands at the south end of the core, so the queue registers can spill into the band north of it. Between the two macro columns runs the spine, 28 um wide. Its 9,000 cells need about 1,500 um2, and 28 um over the column's height gives about 2,350 um2, so its local density stays under 65%. Queue registers may spill into bands north and south of the column. Both macros of a pair face the same part of the spine, because one declet of a decimal128 operand straddles the two halves. Each macro input has room for about five hold buffers. Copy S sits at the south end, above the store pins, and the load pins sit on the south edge below the spine.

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

The static drop must stay within 2% of 0.63 V, 12.6 mV, on each rail at the slow corner, with 1.5 mW added for each macro. The block is fed only through its M9 straps, so the whole 12.6 mV is the block's own share. Figures come from the sign-off run on the workload's activity and are estimates wherever they rest on the macro's typical-only view.

Vt mix
------

Synthesis maps to RVT first, so flip-flops and clock buffers start in RVT, with LVT and SLVT allowed for repair. After timing closes on the routed database, the Vt recovery swaps cells from SLVT to LVT to RVT where slack allows, without moving any cell or wire, until SLVT is at most 35% and RVT at least 30% of the standard cells (taps and fill aside), with setup and hold still met at both corners.
