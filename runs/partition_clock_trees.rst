Partition clock trees and hold repair
=====================================

Both partitions get a tree of BUFx12 buffers, estimated on M5
(``set_wire_rc -clock -layer M5``). The SRAM clock pins leave the clock net
before the tree is built and join the register tree afterwards, so that the
tree builder makes no macro tree. The constraints are then read again with
``clock_tree_built`` set, which moves every port budget to the mean arrival of
the built tree, and timing is repaired: setup at the slow corner, hold at the
fast one, both corners loaded. All clock figures below are at SS, midway
between the early and the late arrival, from the partition's clock port to
every register and SRAM clock pin. They include the SDC's BUFx2 port driver,
which sign-off also reads.

First trees
-----------

In the first runs each SRAM clock pin joined the nearest leaf net of the
register tree. That leaf then became the latest of the tree, because the SRAM
pin carries 25 fF and its wire ran up to 48 um::

   [INFO FLW-0942] u_waiters.g_side\[0\].u_memory.u_macro/clk on clknet_leaf_35_clk_regs, 47.8 um from its buffer
   [INFO FLW-0951] 4_1_cts_built: clock at SS 295.3 to 367.3 ps, mean 321.2, skew 72.0 ps over 4328 sinks

In the fetch partition, ``clknet_leaf_118_clk_regs`` carried the tracker SRAM
and 20 flops, which sat 10 to 15 ps behind the rest. Each SRAM clock pin now
gets a BUFx12 of its own beside it, driven from the net above the nearest
leaf. Where moving that buffer up one level brings the pin nearer the
registers' mean arrival, it moves (the bank's two waiter SRAMs):

   [INFO FLW-0943] u_waiters.g_side[0].u_memory.u_macro/clk: 1 levels up, 305.2 ps against the registers' mean of 312.5 ps
   [INFO FLW-0943] u_pipeline.u_tag.u_macro/clk: 0 levels up, 338.6 ps against the registers' mean of 312.5 ps

The tree builder still treats the clock gates as macro sinks. It builds a tree
of 161 gates in the bank (13 in the fetch partition), pads the ungated
registers with ``delaybuf`` stages to match it, and gives each gated net a
subtree of its own. That structure sets both the depth (eight BUFx12 levels in
the bank) and most of the spread. Sink clustering, buffer distance, macro
clustering and ``-balance_levels`` moved the bank's spread by less than 5 ps in
trial builds, so the tree keeps the builder's defaults.

Hold repair
-----------

With BUFx2 as the only hold cell, the fetch partition needed 2,636 hold
buffers (9.0% of its cell area). After the netlist was placed again it ran out
of buffers:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2790 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Of the 1,053 endpoints that failed hold before repair, 509 were inputs
captured from ports (12.8 ps short on average), 458 scan inputs (7.2 ps) and
31 SRAM pins (19 ps). The port inputs fail because their minimum input delay
of 0 counts from the mean arrival while half of their capture flops lie later.
Hold repair now may use the kit's delay cells (``HB*xp67``), which the
platform bars with its other fractional drives. HB4xp67 gives about 30 ps at
the fast corner for 1.4 times the area of BUFx2, which gives 11. The cells are
freed for the hold pass of the clock tree stage only. At the slow corner an
HB4xp67 takes about 100 ps, and two of them on ``axi_rdata`` inputs left setup
25 ps short after the tree, which global routing repaired by resizing.

The hold margin went from 10 to 5 ps. The fetch partition's north-east corner,
where the AXI inputs are captured, had reached 73% of its area in cells after
hold repair and held every detailed-routing violation left after five
iterations (see partition_routing).

.. list-table::
   :header-rows: 1

   * - run
     - clock at SS, min to max (mean) ps
     - skew ps
     - setup WNS after repair ps
     - hold WNS ps
     - hold buffers (share of cell area)
     - cell area um\ :sup:`2`
   * - ``ocu_fetch``, SRAMs on shared leaves, BUFx2, margin 10
     - 256.8 to 302.4 (269.3)
     - 45.6
     - +27.7
     - +9.7
     - 2,636 (9.01%)
     - 2,132.1
   * - ``ocu_fetch``, placed again, SRAM buffers, BUFx2, margin 10
     - 287.8 to 321.7 (305.0)
     - 33.8
     - stopped, RSZ-0060
     - not reached
     - 2,790 when stopped
     - not kept
   * - ``ocu_fetch``, same, delay cells, margin 10
     - 287.8 to 321.7 (305.0)
     - 33.8
     - +45.7
     - +9.9
     - 1,601 (8.21%)
     - 1,991.1
   * - ``ocu_fetch``, placed again, delay cells, margin 10
     - 275.1 to 310.4 (290.7)
     - 35.3
     - -25.4
     - +9.5
     - 1,574 (8.07%)
     - 1,989.4
   * - ``ocu_fetch``, delay cells, margin 5, SRAM level
     - 275.1 to 310.4 (290.7)
     - 35.3
     - +56.1
     - +4.4
     - 1,194 (6.25%)
     - 1,950.6
   * - ``ocu_bank``, PEND_DEPTH 34, SRAMs on shared leaves, BUFx2, margin 10
     - 295.3 to 367.3 (321.2)
     - 72.0
     - +0.5
     - +9.3
     - 2,886 (7.52%)
     - 3,970.3
   * - ``ocu_bank``, PEND_DEPTH 33, SRAM buffers, delay cells, margin 10
     - 284.0 to 347.8 (312.5)
     - 63.8
     - +1.6
     - +9.3
     - 6.41% (2,501 after global routing)
     - 3,834.2
   * - ``ocu_bank``, delay cells, margin 5, SRAM level
     - 284.0 to 340.1 (314.1)
     - 56.1
     - -13.2
     - +5.0
     - 1,510 (4.12%)
     - 3,742.5

Against the budget
------------------

The specification budgets 250 ps, plus or minus 15, from the partition clock
pin to every flop and SRAM clock pin, to be re-based at the first trial tree.
The trees come out later and wider: about 290 ps (fetch) and 314 ps (bank)
mean with the BUFx2 port driver, of which 62 and 53 ps pass before the first
tree buffer, and 35 and 56 ps of spread against the 30 ps that the budget
allows. The tree was not padded. The routed figures are in partition_routing.
