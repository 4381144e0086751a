Scan order by clock leaf (run 11)
=================================

Run 11 took the RTL of run 10 (commit 024b260, unchanged up to b58a7bb) from synthesis to global routing on 8 threads, with the chains stitched again by clock leaf after the tree (commit 56627e0). Its placement repeated run 10's exactly: -39.55 ps before setup repair, -4.82 ps (TNS -14.8 ps) after.

Before this run the stitch could group flops only by clock gate, since the tree did not exist yet. After the tree, neighbouring flops of one chain hung on different leaves whose clock paths part near the root, and run 9 missed hold on 4,147 scan inputs before repair and took 7,906 hold buffers. The new stage ordered each chain's flops by leaf, and the leaves by parent net, keeping each chain's flops and ends.

.. code-block:: text

   scan_order: 32 chains, scan inputs fed from another leaf: 18077 before, 10034 after
   scan_order: lockup latches: 276 before, 204 after; 3 repeaters left without a load removed
   hold_profile after the tree, before hold repair: 2464 of 81672 endpoints miss hold: SI 1037 (-74.7)
       wdata_in 332 (-67.2) D 558 (-50.7) waddr_in 36 (-42.9) wd_in 398 (-37.0) ...
   hold_repair: round 1, 227 s, worst 10.0 ps, TNS from -25282.6 to 0.0 ps

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 9 (commit 1ad9958)
     - run 11 (commit 56627e0)
   * - scan inputs missing hold after the tree, before repair
     - 4,147 of 5,855 endpoints
     - 1,037 of 2,464 endpoints
   * - repair after the tree
     - 3,766 s
     - 879 s, hold in one round of 227 s
   * - setup after the tree's repair
     - -56.6 ps
     - -33.3 ps (TNS -0.38 ns), clock-gate enables of the dispatch slot list
   * - area after the tree
     - 29,694 um2 (63%)
     - 30,316 um2 (62%)
   * - global route
     - 2,458 s, no overflow
     - 4,282 s, no overflow, 2,020,008 um of wire
   * - setup and hold at global route, after repair
     - -39.2 ps, +10.0 ps
     - -18.3 ps (TNS -0.09 ns), -46.6 ps on 4 endpoints

The order cost wire. Each chain is a strip two columns wide, about 5 um, while a leaf spans several strips, so sorting a whole chain by leaf sent it up and down its strip. The flop-to-flop scan path grew from 62,647 um to 465,730 um, almost a quarter of the design's wire at global route. The lockup latches were placed beside the next flop, which after the reorder could stand across the die from the launching flop whose leaf clocks the latch. Global routing then read hold at -269.3 ps before repair on such a latch:

.. code-block:: text

   355.2 clock network delay (propagated)   u_trace.trace_out_data[456]$_DFF_P_/CLK
   819.2 clock network delay (propagated)   scan_lockup_order_26_179/CLK
   -269.3 slack (VIOLATED)

Setup at global route before repair (-324.3 ps) came from nets that the placement estimate had found short. On the worst, an AOI21x1 in the buffer's header decode drove 52.2 fF with a 552 ps slew. Electrical repair on the global-route wires removed it.

The stage was rewritten for the next run (commit after 726af3c). Each chain keeps its ports and both end flops, its other flops are whole leaves cut west to east into 32 chains of equal count, and each chain walks up the western half of its leaves and down the eastern half, taking the nearest leaf next. Each lockup stands beside its launching flop. Tried on run 11's tree:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - order
     - leaf changes
     - scan path (um)
     - lockups
   * - stitch by clock gate (before the tree)
     - 18,077
     - 63,693
     - 276
   * - whole chain by parent and leaf (run 11)
     - 10,034
     - 465,730
     - 204
   * - windows of 48 flops by leaf
     - 14,732
     - 82,190
     - 198
   * - whole leaves, walk up and down each chain
     - 3,875
     - 147,377
     - 284

The last order passes the chain check (`scripts/scan_chains.py`, 32 chains of 833 or 834 flops, both ends within 20 um of the south edge). Run 11 was stopped after global routing, since the next run takes the reworked combiner and decoders. Its detailed routing was not run.
