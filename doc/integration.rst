Suwon-DFU integration
=====================

Suwon-DFU is the decimal floating-point unit of one core. It is delivered as one flat ASAP7 block, cell ``dfu``, 186.138 by 134.19 um, closed at 960 MHz at the slow corner (SS, 0.63 V, 100 C) with hold also met at the fast corner (FF, 0.77 V, 0 C). You place it as a hard macro, connect its edge pins and its M9 supply straps, and route the core's result and L2 buses across it on reserved M7 tracks. The behaviour at the pins is given in the Suwon-DFU interface, and the design behind it in the Suwon-DFU specification.

The clock insertion delays, the Vt mix and the power figures come from run 08 (commit 8f219f6), whose final database was signed off. The pin map, the mean arrivals, the hold margins and the window of the clock-pin rule were read on run 07's final database, which has the same floorplan, pins and clock tree, and are marked so. Figures said to be measured on the final database were read in OpenROAD sessions that load it with the views' parasitics and SDC, as ``make views`` does. Figures that rest on the register-file macro's typical-only Liberty view are estimates and are marked so.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/dfu/views``. It runs one OpenROAD session per corner for the timing and physical views and one session per mode for the SDC. It then reads each SDC back, checks the abstract's M7 tracks and counts the Vt mix, and shows each of these checks failing on a bad input. On run 07's database it took about 7 minutes at 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``dfu.gds``
     - layout of the final database, in which the register-file macros are empty cells because they have no layout
   * - ``dfu.v``
     - netlist without taps, fillers and decaps
   * - ``dfu.lef``
     - abstract with the signal pins, the M9 supply pins and obstructions on M1 to M9, with M7 left open on the reserved tracks
   * - ``dfu_slow.lib``, ``dfu_fast.lib``
     - timing models at SS and FF, timed without drivers on the input pins
   * - ``dfu_slow.spef``, ``dfu_fast.spef``
     - parasitics extracted from the final database. The kit has one set of extraction rules, so the two files differ only in their header.
   * - ``dfu_func.sdc``, ``dfu_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``clock_insertion_slow.rpt``, ``clock_insertion_fast.rpt``
     - clock insertion delays at each corner
   * - ``vt_count.rpt``
     - standard cells by Vt flavour
   * - ``m7_reservation.rpt``
     - check that no obstruction of the abstract lies on a reserved M7 track
   * - ``dfu_view_slow.sdc``, ``dfu_view_fast.sdc``
     - the functional SDC without its driving cells, which the Liberty views were timed with. It calls the sign-off command's procedures and is kept as a record only.

The repository's SDC counts its port budgets from the mean clock arrival with procedures of the sign-off command, which you do not have. The hand-off SDC is written by OpenSTA's ``write_sdc`` after the repository's SDC has been read on the extracted slow-corner database, so it holds the result as plain commands. Each port delay is a number with a ``-reference_pin``, the register clock pin nearest the mean arrival, so your timer counts it from that register's clock arrival at whichever corner you time. ``make views`` reads each file back in a fresh session with the Tcl ``source`` command disabled, compares its clocks with the repository's, checks that every port has its delays and writes it again to compare line for line.

Pins
----

Every pin sits on a track of its layer at the die edge. Each edge holds its groups in the order below, from the south end of the west and east edges and from the west end of the south and north edges, with one empty pitch between groups. Buses run from bit 0 upward. Positions are pin centres in um from the die's lower left corner, read from run 07's final database.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 12 48

   * - Edge
     - Layer
     - Pitch, um
     - Pins
     - Pin shape, um
   * - west
     - M4
     - 0.384
     - 58
     - 0.24 into the block by 0.024
   * - south
     - M5
     - 0.192
     - 145
     - 0.024 by 0.24 into the block
   * - north
     - M5
     - 0.192
     - 100
     - 0.024 by 0.24 into the block
   * - east
     - M4
     - 1.92
     - 33
     - 0.24 into the block by 0.024

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Edge
     - Ports, in order
     - First
     - Last
   * - west
     - ``cmp_valid``, ``cmp_tag``, ``cmp_thread``, ``cmp_cc``, ``cmp_flags``, ``cmp_trap``
     - y 54.684
     - y 60.828
   * - west
     - ``rst_n``, ``clk``
     - y 61.596
     - y 61.980
   * - west
     - ``iss_valid``, ``iss_ready``, ``iss_md_ready``, ``iss_op``, ``iss_fmt``, ``iss_rm``, ``iss_thread``, ``iss_srca``, ``iss_srcb``, ``iss_dst``, ``iss_tag``
     - y 62.748
     - y 77.340
   * - south
     - ``ld_valid``, ``ld_dst``, ``ld_data``
     - x 20.364
     - x 33.996
   * - south
     - ``st_valid``, ``st_src``, ``st_data_valid``, ``st_data``
     - x 34.380
     - x 48.204
   * - north
     - ``s_axi_aclk``, ``s_axi_aresetn``
     - x 85.308
     - x 85.500
   * - north
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - x 85.884
     - x 95.676
   * - north
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - x 96.060
     - x 104.700
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - y 35.292
     - y 96.732

Clocks
------

The block has two clocks, ``clk`` on port ``clk`` with a period of 1041.6 ps and ``aclk`` on port ``s_axi_aclk`` with 2083.2 ps. ``aclk`` is divided by two from ``clk`` outside the block and rises with every other edge of ``clk``. The block times the two as one synchronous family. Every path between them is a single-cycle path of ``clk`` and has no synchronizer, so both pins must be driven from one source, with their rising edges placed as the clock-pin rule below says. In scan shift both clocks run at 10 ns.

The insertion delays below are those of the clock insertion reports of ``make views`` on run 08's final database. The arrivals are of the rising edge at the register and macro clock pins, with the SDC's 5% derates, from an ideal edge at the clock pin. The Liberty columns are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pin of each Liberty view, which OpenSTA writes without the derates. The ``clk`` pins are those of 8,975 flip-flops and the read clocks of the six macros.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 16 16 16

   * - Corner
     - Clock
     - Clock pins
     - Earliest, ps
     - Latest, ps
     - Liberty min, ps
     - Liberty max, ps
   * - SS
     - ``clk``
     - 8,981
     - 313.5
     - 455.5
     - 330.0
     - 433.8
   * - SS
     - ``aclk``
     - 90
     - 436.9
     - 520.4
     - 459.9
     - 495.6
   * - FF
     - ``clk``
     - 8,981
     - 172.4
     - 248.4
     - 181.5
     - 236.6
   * - FF
     - ``aclk``
     - 90
     - 220.7
     - 262.0
     - 232.4
     - 249.5

Balance the clock of your registers that exchange data with the block's ports to the block's mean arrival, which the port budgets count from (see Port budgets).

Clock-pin rule
~~~~~~~~~~~~~~

This is the block's only rule for its two clock pins. It holds for the release 1.0 database (run 08, commit 8f219f6), which these notes and the views describe: either drive both pins as the block's SDC does, with a ``BUFx2_ASAP7_75t_R`` on each pin whose inputs switch at the same instant, or deliver the ``clk`` edge at its pin later than the ``s_axi_aclk`` edge by an amount within the window below, at each corner.

Each pin drives the first level of its tree directly, so the ``clk`` pin loads its driver with 15.0 fF against 1.0 fF on ``s_axi_aclk``. With the SDC's drivers the ``clk`` edge enters its tree slower (a transition of 122 ps at SS against 13 ps) and reaches its registers later, and the paths between ``clk`` and ``aclk`` were closed with that offset. If both pins receive ideal edges at the same instant, the paths from ``clk`` to ``aclk`` registers miss hold by 38.5 ps at SS and 9.5 ps at FF.

The window was measured on run 07's final database with ideal edges at both pins, without a driver or an input transition, and with the SDC's uncertainty of 30 ps for setup and 8 ps for hold. Run 08's earliest and latest insertion delays differ from run 07's by at most 1.7 ps. The window was not measured again on run 08's database, so the crossing registers' own arrivals there were not compared with run 07's.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Corner
     - Least, ps
     - Most, ps
     - Paths that set the bounds
   * - SS
     - 38.5
     - 192.7
     - hold from ``u_regfile/dbg_data[38]`` to ``u_axi/dbg_data_high[6]``, and hold from ``u_axi/dbg_pending`` to ``u_seq/dbg_slot``
   * - FF
     - 9.5
     - 67.5
     - hold from ``u_regfile/dbg_data[39]`` to ``u_axi/dbg_data_high[7]``, and hold from ``u_axi/dbg_pending`` to ``u_seq/dbg_slot``

Setup on the same crossings asks for at least 18.4 ps and allows up to 311.4 ps at SS, inside the window.

The rule gives no transition band for the pins. The slower the edge that reaches a pin, the later that pin's tree. The window, measured with ideal edges, does not include that delay, these notes do not give it, and the Liberty views' clock arcs do not follow it (see Known limits). Where the edges that you deliver at the two pins are not sharp, or differ from each other, time the crossings flat with ``dfu.v``, the SPEF and your own clock drivers.

Port budgets
------------

Each port has a budget against the mean arrival of its clock at the block's registers. An input delay of 520 ps means that the signal may reach the pin up to 520 ps after the clock edge reaches the reference register, which leaves the rest of the period to the block. An output delay of 420 ps means that the block delivers the signal at the pin 420 ps before the next clock edge reaches the reference register, and those 420 ps are yours. A minimum delay of 0 ps means that an input must hold until the clock edge reaches the reference register, and that your logic needs an output to hold no longer than that edge. In ``dfu_func.sdc`` the reference registers are ``u_addpipe/ad2_total[83]$_DFF_P_`` for ``clk`` and ``u_axi/dbg_data_high[3]$_SDFF_PP0_`` for ``aclk``. The budgets count a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 14 14

   * - Ports
     - Dir
     - Clock
     - Max, ps
     - Min, ps
   * - ``iss_valid``, ``iss_op``, ``iss_fmt``, ``iss_rm``, ``iss_thread``, ``iss_srca``, ``iss_srcb``, ``iss_dst``, ``iss_tag``
     - in
     - ``clk``
     - 520
     - 0
   * - ``iss_ready``, ``iss_md_ready``
     - out
     - ``clk``
     - 520
     - 0
   * - ``cmp_valid``, ``cmp_tag``, ``cmp_thread``, ``cmp_cc``, ``cmp_flags``, ``cmp_trap``
     - out
     - ``clk``
     - 420
     - 0
   * - ``ld_valid``, ``ld_dst``, ``ld_data``, ``st_valid``, ``st_src``
     - in
     - ``clk``
     - 470
     - 0
   * - ``st_data_valid``, ``st_data``
     - out
     - ``clk``
     - 470
     - 0
   * - ``s_axi_aresetn``, ``s_axi_awvalid``, ``s_axi_awaddr``, ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_araddr``, ``s_axi_rready``
     - in
     - ``aclk``
     - 1000
     - 0
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - ``aclk``
     - 1000
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 520
     - 0
   * - ``scan_out``
     - out
     - ``clk``
     - 520
     - 0

In scan shift every port has a budget of 4000 ps maximum and 0 ps minimum. ``scan_in[15]`` and ``scan_out[15]`` belong to ``aclk`` with the AXI ports, and every other port to ``clk``.

The mean arrivals from the sign-off of run 07, timed with the SDC's drivers on the clock pins, are these:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk``, ps
     - ``aclk``, ps
   * - SS
     - 444.4
     - 489.0
   * - TT
     - 306.4
     - 335.2
   * - FF
     - 227.6
     - 246.4

Resets
------

Both resets are synchronous and active low, and each is registered once inside the block before it acts. You may assert either alone or both together, and no order between them is required. At power-up, hold both for at least their minimum lengths before the first transfer. The edges at which each port leaves and enters reset are given in the Suwon-DFU interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Sampled
     - Minimum length
   * - ``rst_n``
     - on ``clk`` edges at which ``aclk`` also rises, then once more on ``clk``
     - 4 ``clk`` cycles
   * - ``s_axi_aresetn``
     - on ``aclk`` edges
     - 2 ``aclk`` cycles

Power
-----

The block is fed only through its M9 straps, which are its supply pins. They run north to south from y = 2.151 um to y = 132.039 um. Connect your grid to every strap.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 24 24

   * - Net
     - Straps
     - Width, um
     - Pitch, um
     - First strap, x in um
     - Last strap, x in um
   * - ``VSS``
     - 17
     - 1.6
     - 10.8
     - 3.36 to 4.96
     - 176.16 to 177.76
   * - ``VDD``
     - 17
     - 1.6
     - 10.8
     - 5.96 to 7.56
     - 178.76 to 180.36

The specification allows a static drop of 2% of 0.63 V, 12.6 mV, on each rail at SS and gives all of it to the block. Your grid's drop down to the straps adds to the block's. The sign-off of run 08 ran the workload at SS and counted each macro at its Liberty power plus 1.5 mW, about 6.8 mW a macro. That is more than the 1.5 mW a macro that the specification assumes, so the drop below is an upper bound for the specification's case.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity (run 08 sign-off, SS)
     - Value
   * - static drop on ``VDD``, estimate
     - 12.53 mV (1.99%)
   * - static drop on ``VSS``, estimate
     - 12.4 mV
   * - block power on the workload, estimate
     - 47.4 mW
   * - power in the six macros, estimate
     - 40.9 mW
   * - leakage, estimate
     - 1.29 mW

Reserved M7 tracks
------------------

Every third M7 track, counted from the first track at the die's west edge, is reserved for the core's result and L2 buses that cross the block. M7 runs north to south with tracks at a pitch of 0.064 um from x = 0.016 um, so the reserved tracks lie at x = 0.016 + 0.192 *n* um for *n* = 0 to 969, 970 tracks in all. The block has no shape on them. Route your bus wires on these tracks at the minimum M7 width of 0.032 um, over the full height of the block. The abstract leaves each reserved track open by half a wire and one spacing on either side, 0.048 um from its centre line, and obstructs the rest of M1 to M9 over the block, so none of your other wires may cross it. ``make views`` checks the abstract against the database and shows the check failing on a copy with an obstruction across a track.

Vt mix
------

The specification bounds the standard cells at most 35% SLVT and at least 30% RVT, with taps, fill and macros set apart. ``make views`` counts them in the final database, which holds the taps and fill that the netlist leaves out, and writes ``vt_count.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cells (run 08)
     - Count
     - Share
   * - SLVT
     - 4,007
     - 4.1%
   * - LVT
     - 10,194
     - 10.5%
   * - RVT
     - 82,910
     - 85.4%
   * - standard cells
     - 97,111
     - 
   * - taps
     - 3,748
     - 
   * - fillers
     - 57,728
     - 
   * - decaps
     - 53,110
     - 
   * - ``fakeregfile_64x64`` macros
     - 6
     - 

Margins for flat timing
-----------------------

If you time the block flat in the chip with ``dfu.v`` and a SPEF, your uncertainty, derates and clock drivers replace those of the block's SDC. The block was signed off with 30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets and 10% on the macros. The slack left is what you may spend on added uncertainty or skew without repairing the block. The table was measured on the final database with ``dfu_func.sdc``, and its first row agrees with the sign-off of run 07, which also read hold at TT as +12.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - Setup at SS, ps
     - Hold at SS, ps
     - Hold at FF, ps
   * - all
     - +5.0
     - +20.9
     - +7.2
   * - from input ports
     - +7.7
     - +26.1
     - +14.4
   * - to output ports
     - +112.3
     - +103.2
     - +48.6
   * - ``clk`` registers to ``aclk`` registers
     - +232.8
     - +23.9
     - +10.7
   * - ``aclk`` registers to ``clk`` registers
     - +47.8
     - +114.0
     - +40.4

The worst input paths are ``iss_fmt`` into the sequencer's in-flight table for setup and ``iss_op[2]`` into ``u_seq/rd_uop[5]`` for hold. The worst hold path inside the block, at FF, runs along a scan chain in the store register, from ``u_regfile/st_data[0]`` to ``u_regfile/st_data[57]``.

Known limits
------------

The register-file macro has a typical Liberty view only. The SDC derates it by 10% instead of 5%, and every power and drop figure that counts the macros is an estimate.

The Liberty views were timed without drivers on the input pins and from ideal clock edges. Their clock tree arcs are single values that do not follow the transition at your clock pins (see Clock-pin rule, under Clocks).

In scan shift, ``scan_en`` is held at 1. OpenSTA with the kit's ``ICGx1_ASAP7_75t_R`` Liberty then passes only the falling clock edge through the block's clock gates, so in ``dfu_shift.sdc`` the reference registers were chosen among the ungated ones, ``u_regfile/tag_b_q[4]$_DFF_P_`` for ``clk`` and ``u_axi/s_axi_bvalid$_SDFFE_PP0P_`` for ``aclk``. The sign-off of run 07 timed every register in the shift mode and chose the same reference registers as in the functional mode.

The views have no typical corner.
