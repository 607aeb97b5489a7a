Suwon-DFU interface
===================

Suwon-DFU executes decimal64 and decimal128 operations in the densely packed decimal (DPD) encoding of IEEE Std 754-2008 and holds the core's 128 physical decimal registers. You drive it through five interfaces: the issue port, the completion port, the load-data write port, the store-data read port and an AXI4-Lite slave. This document gives everything that you can see at the pins, to the cycle, so that you can verify the block from it.

Conventions
-----------

Every port is registered inside the block, in and out. No combinational path runs from an input to an output. The core clock ``clk`` runs at 960 MHz (1041.6 ps). The AXI4-Lite clock ``s_axi_aclk`` (SDC clock ``aclk``) runs at 480 MHz, and each of its rising edges coincides with a rising edge of ``clk``. Edges are numbered in ``clk`` edges throughout. An *even* edge is one at which ``aclk`` also rises.

A transfer at edge *t* means that the sender held the signals in the cycle before edge *t* and the block sampled them at *t*. An output "in the cycle after edge *t*" is driven from a register loaded at *t*, so the receiver samples it at edge *t* + 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low
   * - ``iss_valid``
     - in
     - 1
     - an operation is offered
   * - ``iss_ready``
     - out
     - 1
     - the block takes an operation at this edge
   * - ``iss_md_ready``
     - out
     - 1
     - the block also takes a multiply or divide at this edge
   * - ``iss_op``
     - in
     - 3
     - operation code (table below)
   * - ``iss_fmt``
     - in
     - 1
     - 0 decimal64, 1 decimal128
   * - ``iss_rm``
     - in
     - 3
     - rounding attribute (table below)
   * - ``iss_thread``
     - in
     - 1
     - SMT thread
   * - ``iss_srca``, ``iss_srcb``, ``iss_dst``
     - in
     - 7 each
     - physical register tags of operand A, operand B and the result
   * - ``iss_tag``
     - in
     - 7
     - instruction tag, returned on completion
   * - ``cmp_valid``
     - out
     - 1
     - one operation completes in this cycle
   * - ``cmp_tag``, ``cmp_thread``
     - out
     - 7, 1
     - the operation's ``iss_tag`` and ``iss_thread``
   * - ``cmp_cc``
     - out
     - 2
     - condition code
   * - ``cmp_flags``
     - out
     - 5
     - IEEE flags: bit 4 invalid, 3 division by zero, 2 overflow, 1 underflow, 0 inexact
   * - ``cmp_trap``
     - out
     - 1
     - a raised flag is enabled as a trap for the thread
   * - ``ld_valid``, ``ld_dst``, ``ld_data``
     - in
     - 1, 7, 64
     - write ``ld_data`` into register ``ld_dst``
   * - ``st_valid``, ``st_src``
     - in
     - 1, 7
     - read register ``st_src``
   * - ``st_data_valid``, ``st_data``
     - out
     - 1, 64
     - the value read, 3 cycles after the request
   * - ``s_axi_aclk``, ``s_axi_aresetn``
     - in
     - 1, 1
     - AXI4-Lite clock and synchronous active-low reset
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - write channels: ``awvalid``, ``awready``, ``awaddr[7:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - read channels: ``arvalid``, ``arready``, ``araddr[7:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; hold at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; ``scan_out`` reads 0 in the RTL, where the chains are not yet stitched

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - ``iss_op``
     - Operation
     - Result
   * - 0
     - add
     - A + B, written to ``iss_dst``
   * - 1
     - subtract
     - A - B, written to ``iss_dst``
   * - 2
     - compare
     - quiet comparison of A and B; no register is written
   * - 3
     - quantize
     - A with the exponent of B, written to ``iss_dst``
   * - 4
     - multiply
     - A x B, written to ``iss_dst``
   * - 5
     - divide
     - A / B, written to ``iss_dst``
   * - 6, 7
     - reserved
     - completes with the invalid flag alone and ``cmp_cc`` = 3; no register is written

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - ``iss_rm``
     - Rounding attribute
     - Python ``decimal`` name
   * - 0
     - roundTiesToEven
     - ``ROUND_HALF_EVEN``
   * - 1
     - roundTowardZero
     - ``ROUND_DOWN``
   * - 2
     - roundTowardPositive
     - ``ROUND_CEILING``
   * - 3
     - roundTowardNegative
     - ``ROUND_FLOOR``
   * - 4
     - roundTiesToAway
     - ``ROUND_HALF_UP``
   * - 5
     - round half down (ties toward zero)
     - ``ROUND_HALF_DOWN``
   * - 6
     - round away from zero
     - ``ROUND_UP``
   * - 7
     - round for reround
     - ``ROUND_05UP``

The arithmetic is that of the reference model (model/dfu_model.py), which uses Python's ``decimal`` module with precision 16 and exponent limit 384 for decimal64, precision 34 and limit 6144 for decimal128, and clamping on. Results are bit-exact against it in coefficient, exponent, sign, NaN payload, condition code and flags. Results are always canonical encodings, and a NaN result is always quiet.

Compare is quiet. It raises invalid only for a signaling NaN operand and raises no other flag.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - ``cmp_cc``
     - Compare
     - Every other operation
   * - 0
     - A equal to B (+0 equals -0)
     - result is zero
   * - 1
     - A less than B
     - result is negative (finite or infinite)
   * - 2
     - A greater than B
     - result is positive (finite or infinite)
   * - 3
     - unordered (A or B is a NaN)
     - result is a NaN

Traps
~~~~~

``cmp_trap`` is high when ``cmp_flags`` AND the thread's trap enables is not zero. An operation that completes with ``cmp_trap`` high writes no register. Its flags and condition code are those of the result that it would have written. The operation uses the trap enables held in the TRAP_EN register in the cycle before its write-back edge (edge *t* + 10 for the add pipeline, *t* + *L* - 2 for multiply and divide, where *t* is the transfer edge). A result that traps enters no queue.

Registers and formats
~~~~~~~~~~~~~~~~~~~~~

The block holds 128 physical registers of 64 bits. A decimal64 operand or result is one register. A decimal128 operand or result is the pair of registers 2*n* and 2*n* + 1, named by the even tag. The even register holds bits 127:64 and the odd one bits 63:0. For a decimal128 operation the block ignores bit 0 of ``iss_srca``, ``iss_srcb`` and ``iss_dst``, so an odd tag names the same pair as the even tag below it.

Issue port
----------

An operation transfers at an edge at which ``iss_valid`` and ``iss_ready`` are both high and, for a multiply or divide, ``iss_md_ready`` is high as well. A multiply or divide offered while ``iss_md_ready`` is low is not taken, and you may offer a different operation in the next cycle. The block never takes an operation while ``iss_valid`` is low.

Both ready outputs are registers. The value for the next cycle is computed from the state after the current edge, including the operation transferred at that edge, so a ready output is always up to date.

``iss_ready`` is high in the cycle after edge *x* exactly when all of the following hold:

1. The core is out of reset and not entering it (see Resets).
2. For each bank *b* (even tags and odd tags), *P*\ :sub:`b` + 2 <= 14, where *P*\ :sub:`b` is the number of entries in bank *b*'s write queue after edge *x*, plus the number of operations transferred at or before *x* whose write-back edge is after *x* and that would write bank *b*. Add, subtract, quantize, multiply and divide count (a decimal128 operation counts in both banks), whether or not they later trap. Compare and the reserved codes do not count.
3. An add-pipeline operation transferred at *x* + 1 would not complete at the same edge as a multiply or divide already transferred (edge *x* + 1 + 12 differs from every pending *t*\ :sub:`md` + *L*\ :sub:`md`).
4. No debug read takes the slot at *x* + 1 (see AXI4-Lite).

``iss_md_ready`` is high in the cycle after edge *x* exactly when condition 1 holds and the multiplier/divider is free at *x* + 1, that is *x* + 1 >= *t*\ :sub:`md` + *I*\ :sub:`md` for the last multiply or divide transferred at *t*\ :sub:`md` with occupancy *I*\ :sub:`md`.

Latency and occupancy
~~~~~~~~~~~~~~~~~~~~~

An operation transferred at edge *t* presents its completion in the cycle after edge *t* + *L* - 1, so you sample ``cmp_valid`` high at edge *t* + *L*. *D* is the parameter ``MUL_DIGITS`` (multiplier digits retired per cycle), which reads back from the CONFIG register.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Operation
     - Latency *L*
     - Occupancy *I* (cycles between transfers)
   * - add, subtract, compare, quantize, reserved
     - 12
     - 1
   * - multiply, decimal64
     - ceil(16 / *D*) + 13
     - ceil(16 / *D*)
   * - multiply, decimal128
     - ceil(34 / *D*) + 13
     - ceil(34 / *D*)
   * - divide, decimal64
     - 49
     - 36
   * - divide, decimal128
     - 85
     - 72

For *D* = 4 a multiply has latency 17 and occupancy 4 on decimal64, and latency 22 and occupancy 9 on decimal128. Every latency is at least 13, so the block can always hold off the add that would collide with a multiply or divide. Every multiply and divide latency is also its occupancy plus 13, so the edge at which ``iss_ready`` is held low for that add (*t*\ :sub:`md` + *I*\ :sub:`md` + 1) never coincides with the first edge at which the next multiply or divide may transfer (*t*\ :sub:`md` + *I*\ :sub:`md`). The divider retires one quotient digit every two cycles, 17 digits on decimal64 and 35 on decimal128. Completions leave in the order of their completion edges, and at most one completes in a cycle.

Completion port
---------------

The completion port has no backpressure. ``cmp_valid`` is high for exactly one cycle for every operation that is not discarded by a core reset, at the edge given by its latency. ``cmp_tag``, ``cmp_thread``, ``cmp_cc``, ``cmp_flags`` and ``cmp_trap`` are valid in that cycle and are don't-care otherwise.

Register file writes and visibility
------------------------------------

Writes reach the register file through one in-order write queue for each bank (even tags, odd tags), 14 entries deep. Each queue writes one entry a cycle into the register file. Two sources enter the queues:

* A load sampled at edge *l* enters at edge *l* + 1.
* A result enters at its write-back edge, *t* + 10 for the add pipeline and *t* + *L* - 2 for multiply and divide. A decimal128 result enters both queues at that edge.

A read request is an issue transfer (operands A and B) or a store request at edge *x*. It returns the value of the youngest write that entered the queue at or before edge *x* + 1. In pin terms:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Write
     - First read request that sees it
   * - load sampled at edge *l*
     - issue transfer or store request at edge *l*
   * - add, subtract or quantize transferred at *t*
     - request at edge *t* + 9
   * - multiply or divide transferred at *t*
     - request at edge *t* + *L* - 3

A request before that edge returns the previous value. When a load and a result enter one queue at the same edge and name the same register, the load is the younger write and its value stays. No two results enter a queue at the same edge.

The register file takes one write per bank per cycle. Adds therefore issue every cycle only while loads and results together need at most one write per bank per cycle. A stream of decimal128 adds needs both banks every cycle, so a load in the same cycles holds issue off through condition 2 above. With no competing loads, adds of either format issue every cycle.

Queue depth
~~~~~~~~~~~

Condition 2 keeps *P*\ :sub:`b` at 14 or below, so a queue never overflows even when a load arrives every cycle. In a steady stream of adds with no loads, ten results are in flight for a bank and one entry waits in its queue, so *P*\ :sub:`b` is 11, or 12 with a multiply or divide in flight, and condition 2 holds. Depth 14 is the smallest that keeps one add a cycle in that case.

Load port
---------

A load transfers at every edge at which ``ld_valid`` is high, outside the reset window given under Resets. It is never refused, and there is no ready signal. Loads and results to one register take effect in the order in which they enter the queue.

Store port
----------

A store request transfers at every edge at which ``st_valid`` is high, outside the reset window. The block drives ``st_data_valid`` high and ``st_data`` with the register's value in the cycle after edge *s* + 2 for a request at edge *s*, so you sample them at edge *s* + 3. ``st_data_valid`` is low in every other cycle, and ``st_data`` is don't-care while it is low. Store requests are answered in every cycle, whatever the issue and load traffic.

AXI4-Lite slave
---------------

The slave is clocked by ``s_axi_aclk`` and has 32-bit data and an 8-bit byte address. Address bits 1:0 are ignored. It takes one read and one write at a time, and reads and writes proceed independently.

Read. ``arready`` is a register that rises for one ``aclk`` cycle after the slave has seen ``arvalid`` and can serve the address, so an address transfers at the earliest one ``aclk`` cycle after ``arvalid`` rises. ``rvalid`` is high in the cycle after the address transfer, except for DBG_DATA_LO, whose ``rvalid`` is high at most 8 ``aclk`` edges after it, since it waits for the debug read. ``rvalid`` and ``rdata`` hold until ``rready``. ``arready`` stays low until the response has transferred.

Write. ``awready`` and ``wready`` rise together for one ``aclk`` cycle after the slave has seen both ``awvalid`` and ``wvalid``, and both transfer at that edge. ``bvalid`` is high in the cycle after the write transfer and holds until ``bready``. Only byte lanes whose ``wstrb`` bit is set are written.

An address (for a write, the address and data) that waits while the previous response is pending transfers at the ``aclk`` edge after the one at which that response transfers, unless a reset holds it off.

Responses: ``OKAY`` (0) for a mapped access, ``SLVERR`` (2) for a read of an unmapped address, a write to a read-only or unmapped address, and a debug read interrupted by a core reset. A failed read returns ``rdata`` = 0, and a failed write changes nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x00
     - CONFIG
     - RO
     - aclk
     - bits 3:0 ``MUL_DIGITS``, other bits 0
   * - 0x04
     - TRAP_EN
     - RW
     - aclk
     - bits 4:0 thread 0 trap enables, bits 12:8 thread 1 trap enables, in flag order; other bits read 0 and ignore writes; reset 0
   * - 0x08
     - DBG_TAG
     - RW
     - aclk
     - bits 6:0 the register that DBG_DATA_LO reads; other bits read 0 and ignore writes; reset 0
   * - 0x10
     - DBG_DATA_LO
     - RO
     - core
     - reads register DBG_TAG through the register file and returns bits 31:0, saving bits 63:32 in DBG_DATA_HI
   * - 0x14
     - DBG_DATA_HI
     - RO
     - aclk
     - bits 63:32 from the last DBG_DATA_LO read answered ``OKAY``; reset 0
   * - 0x20, 0x24
     - CNT_ADD_T0, _T1
     - RO
     - core
     - add, subtract, compare, quantize and reserved operations completed, by thread
   * - 0x28, 0x2C
     - CNT_MUL_T0, _T1
     - RO
     - core
     - multiplies completed, by thread
   * - 0x30, 0x34
     - CNT_DIV_T0, _T1
     - RO
     - core
     - divides completed, by thread
   * - 0x38, 0x3C
     - CNT_TRAP_T0, _T1
     - RO
     - core
     - completions with ``cmp_trap`` high, by thread
   * - 0x40
     - CNT_STALL
     - RO
     - core
     - edges at which ``iss_valid`` was high and no operation transferred

Counters are 32 bits and wrap. An operation counts at the edge at which its ``cmp_valid`` rises (*t* + *L* - 1), the stall counter at the edge that it counts. Counters clear in a core reset. A read returns the register's value before the edge at which its address transfers. A write to TRAP_EN or DBG_TAG takes effect at the edge at which it transfers.

Debug read. A read of DBG_DATA_LO asks the sequencer for one cycle of register-file copy A. The sequencer holds ``iss_ready`` low in one cycle and reads the register in that cycle's read slot, with the same visibility as an issue transfer at that edge. It reads the register that DBG_TAG names after the edge at which ``iss_ready`` is held low for it. The data is then returned on the R channel. The register's value therefore reflects every write visible to an issue transfer at the edge at which ``iss_ready`` was held low.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to the core, ``s_axi_aresetn`` to the AXI side, and you can assert either alone or both together. Each is registered once in the block before it acts.

Core reset
~~~~~~~~~~

The block samples ``rst_n`` at even edges only (those at which ``aclk`` rises), because the AXI side must see the core reset at the same edge as the core. Let *a*\ :sub:`0` be the first even edge at which ``rst_n`` is sampled low and *a*\ :sub:`1` the first even edge after it at which it is sampled high. The core logic is in reset at edges *a*\ :sub:`0` + 2 to *a*\ :sub:`1` + 1. The minimum length of ``rst_n`` is 4 ``clk`` cycles, which guarantees at least one even sampling edge, whatever its phase.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour around a core reset
   * - ``iss_ready``, ``iss_md_ready``
     - low in the cycles after edges *a*\ :sub:`0` + 1 to *a*\ :sub:`1`; the first transfer can be at edge *a*\ :sub:`1` + 2
   * - issue transfers
     - an operation transferred at edge *a*\ :sub:`0` + 1 or earlier whose completion edge is *a*\ :sub:`0` + 3 or later is discarded and never completes
   * - ``cmp_valid``
     - low in the cycles after edges *a*\ :sub:`0` + 2 to *a*\ :sub:`1` + 1
   * - loads
     - ignored at edges *a*\ :sub:`0` + 2 to *a*\ :sub:`1` + 1; taken from edge *a*\ :sub:`1` + 2; a load still queued at edge *a*\ :sub:`0` + 2 is discarded, so a load at *a*\ :sub:`0` + 1 is always lost
   * - store requests
     - a request at edges *a*\ :sub:`0` to *a*\ :sub:`1` + 1 gets no ``st_data_valid``; requests from *a*\ :sub:`1` + 2 are answered normally
   * - AXI, core-domain registers
     - held off: ``arready`` rises for DBG_DATA_LO or a counter only after an even edge at which ``rst_n`` is sampled high, so no such address transfers at edges *a*\ :sub:`0` + 2 to *a*\ :sub:`1`, and the first can transfer at *a*\ :sub:`1` + 2; a DBG_DATA_LO read whose ``rvalid`` is still low in the cycle before edge *a*\ :sub:`0` is answered with ``SLVERR`` in the cycle after *a*\ :sub:`0`
   * - register file
     - contents are kept; any write still queued at edge *a*\ :sub:`0` + 2 is discarded, so a register written in the 16 edges before it holds either its old or its new value
   * - counters
     - cleared

Every result and load that left the queue before *a*\ :sub:`0` + 2 is kept.

AXI reset
~~~~~~~~~

``s_axi_aresetn`` is sampled at ``aclk`` edges. Let *b*\ :sub:`0` be the first ``aclk`` edge at which it is sampled low and *b*\ :sub:`1` the first at which it is sampled high again. The AXI logic is in reset at ``aclk`` edges *b*\ :sub:`0` + 1 to *b*\ :sub:`1` (counted in ``aclk`` edges). ``arready``, ``awready`` and ``wready`` stay low from the cycle after *b*\ :sub:`0` until after *b*\ :sub:`1`, so no transfer is taken in that window, and the first transfer can be at ``aclk`` edge *b*\ :sub:`1` + 2. ``rvalid`` and ``bvalid`` are low from the cycle after *b*\ :sub:`0` + 1, and a response still pending is dropped. TRAP_EN, DBG_TAG and DBG_DATA_HI clear, so no operation traps while the AXI side is in reset or until TRAP_EN is written again. The minimum length of ``s_axi_aresetn`` is 2 ``aclk`` cycles. The core keeps running. A debug read in progress in the core finishes there, and its data is dropped.

Both resets together act as each alone.

Power-up
~~~~~~~~

Hold both resets for their minimum lengths before the first transfer. The register file is not reset, and a register that was never written reads an undefined value.
