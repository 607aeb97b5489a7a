Clock tree on the frozen outline
================================

Runs ``make final`` at 10 threads on commit d246540, the frozen RTL on the core of 181.818 by 129.87 um. Placement came out at 54.0% utilization with a slow-corner setup WNS of -4.7 ps and TNS of -9.8 ps (placement parasitics, ideal clocks), close to run 02.

Diagnosis
---------

The tree builder's ``-balance_levels`` flag, added for this run, is obsolete in this OpenROAD and did nothing::

   [WARNING CTS-0132] -balance_levels is obsolete.
   Clock clk, slow corner: 8975 register pins, arrival min 369.2 ps, mean 473.5 ps, max 524.9 ps

A separate session on the tree of this run grouped the register clock pins by the net that drives them. Of the 900 leaf nets, 884 hang below one of the 82 clock gates. The subtrees under the gates are built one by one and arrive at different times: the operand-register subtree of the register file (about 350 registers on 30 leaves) arrives at 412 to 423 ps, while the write-queue entry subtrees and the ungated leaves arrive at 520 to 525 ps. A few single registers hung on high levels of a subtree arrive at 369 to 395 ps.

.. code-block:: text

   arrival bin 400 ps:  201 registers
   arrival bin 420 ps:  994 registers
   arrival bin 440 ps: 1038 registers
   arrival bin 460 ps: 2936 registers
   arrival bin 480 ps: 2468 registers
   arrival bin 500 ps: 1253 registers
   arrival bin 520 ps:   82 registers

Fix
---

After the tree, flow/cts.tcl now gives each leaf net's early registers their own chain of BUFx4 delay cells (``insert_buffer -load_pins``), until no register is more than 65 ps earlier than the latest. The first round inserts one cell per early group to measure its delay, the next rounds insert as many as the remaining gap needs. The clock pins of the macros and of the clock gates keep their arrival.

.. list-table::
   :header-rows: 1

   * - Tree of this run, placement parasitics, SS
     - clk arrival min / mean / max, ps
     - Setup WNS / TNS before repair, ps
     - Hold TNS before repair, SS / FF, ps
     - Cells added
   * - as built
     - 369.2 / 473.5 / 524.9
     - -146.5 / -38,225
     - -18,737 / -20,284
     - 0
   * - with leaf delay cells
     - 460.0 / 484.2 / 524.9
     - -113.3 / -18,584
     - -11,261 / -13,077
     - 246

After repair in the ``cts`` stage, setup WNS was -2.8 ps with the tree as built (1,403 cells resized, 4,263 hold buffers) and +0.15 ps with the leaf delay cells (431 resized).

Global route
------------

With the leaf delay cells, the first global route of the ``route`` stage read much worse than the placement estimate, and its setup repair had made no reported progress after 40 minutes::

   Timing at global route
   Corner slow: setup WNS -242.1 ps, TNS -126213.2 ps, hold WNS -72.4 ps, TNS -3880.8 ps

Two separate sessions routed the same tree globally with the stage's layer adjustments and compared the estimates. The plain router assigns layers by congestion only, so long nets of the critical paths stay on M2 and M3, whose resistance is two to four times that of M5 to M7, while M5 to M7 carried under 17% of their capacity in run 04's first route. With ``-resistance_aware`` and the most critical 10% of the nets routed first, the estimate came close to the placement estimate:

.. list-table::
   :header-rows: 1

   * - Same tree, slow corner
     - Setup WNS, ps
     - Setup TNS, ns
     - Hold WNS, SS / FF, ps
   * - placement estimate
     - -4.7
     - -0.06
     - +17.4 / +5.9
   * - global route, plain
     - -151.1
     - -56.6
     - -15.2 / -32.2
   * - global route, resistance-aware, 10% critical nets
     - -39.4
     - -6.3
     - +7.4 / -1.3

The ``route`` stage now routes that way, and the stage was started again from the same tree.
