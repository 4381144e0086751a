Reworked units (run 12)
=======================

Run 12 took the reworked combiner, decoders and soft-bit buffer (commit efbe80d) from synthesis through global routing on 8 threads, with the chains stitched again by clock leaf in the rewritten order. Synthesis, floorplan, placement and the tree took 17 minutes, repair after the tree 16 and global routing 12. The tree stage was run twice. On the first pass the soft-bit buffer's four macro clocks hung from a leaf net, since their write-data registers sit behind a clock gate and the rule took the nearest net of the tree. Their write data then missed hold at 594 pins, by up to 142.7 ps, before repair. Commit 10759e4 feeds such a macro from the net of the tree that feeds the register's gate, and the second pass is the one reported here.

.. code-block:: text

   cts: u_softbuf.port.bank\[0\].sram.macro/clk from clknet_leaf_28_core_clk, above the clock gate of u_softbuf.port.write_data\[0\]$_DFF_P_
   scan_order: 32 chains of 836 to 837 flops from 3858 leaves (largest 24 flops)
   scan_order: scan inputs fed from another leaf: 18345 before, 3905 after
   scan_order: flop-to-flop scan path 65058 um before, 151927 um after
   hold_profile after the tree, before hold repair: 2198 of 81957 endpoints miss hold: SI 1132 (-104.6)
       wdata_in 316 (-64.8) D 469 (-58.1) waddr_in 28 (-34.8) wen_in 4 (-30.4) wd_in 164 (-16.0) ...
   hold_repair: round 1, 513 s, worst 10.0 ps, TNS from -28268.5 to 0.0 ps

Cells at synthesis
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - run 9 (commit 1ad9958)
     - run 12 (commit efbe80d)
     - derived budget
   * - soft-bit buffer
     - 43,279
     - 40,466
     - about 33,000
   * - each decoder
     - 11,293 to 11,364
     - 10,644 to 10,750
     - about 11,560
   * - combiner
     - 15,922
     - 9,877
     - about 9,100
   * - RU map
     - 10,606
     - 12,009
     - about 12,100
   * - all units
     - 116,232
     - 106,975
     - 

Run 9's RU map came before the multiple-RU tables. Flat synthesis moves a unit's count by several hundred cells when other units change, so only the combiner's and the decoders' changes are larger than that noise.

Timing and routing
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 11 (commit 56627e0)
     - run 12 (commit 10759e4)
   * - setup at placement, before and after repair
     - -39.55 ps, -4.82 ps
     - -42.03 ps, +1.33 ps
   * - setup and hold after the tree's repair
     - -33.3 ps, +9.6 ps
     - -4.53 ps (TNS -10 ps), +8.6 ps
   * - area after the tree
     - 30,316 um2 (62%)
     - 28,343 um2 (61%)
   * - global routing
     - 16 minutes, 2,020,008 um, 45% of capacity
     - 39 s, 1,441,785 um, 34% of capacity, no overflow
   * - setup and hold at global route, before repair
     - -324.3 ps, -269.3 ps
     - -66.2 ps, +0.56 ps
   * - setup and hold at global route, after repair
     - -18.3 ps (TNS -0.09 ns), -46.6 ps on 4 endpoints
     - -0.67 ps (TNS -0.94 ps), +10.0 ps
   * - global-route stage
     - 4,282 s
     - 703 s

On the clock-tree database (commit 10759e4), `signoff run --only rtl,equiv,gatesim` passes: equiv 6 of 6, rtl 7 of 7 (5 of 82,346 compare points rest on 20,000 random cycles), gatesim 24 of 24. All 12 macro clock pins hang from their own clock's tree (`make check-macro-clocks`), and the 32 chains pass `scripts/scan_chains.py`.

The decision memories' write clocks took the nearest net of their own tree, since their write-data registers sit behind another clock gate of the decoder, and their write data missed hold by up to 64.8 ps on 316 pins before repair. The register files' write pins are on M4 at one edge, so each delay cell there takes room at the pin edge. A rule that takes the root of the macro's own tree in that case was tried: the tree stage and its repair were run again on run 12's placement with it, in a scratch folder:

.. code-block:: text

   cts: g_decoder\[0\].u_viterbi.u_decisions.u_macro/wclk from g_decoder\[0\].u_viterbi.gated_clk, root of the tree of ...
   hold_profile after the tree, before hold repair: 2047 of 81957 endpoints miss hold: SI 1141 (-104.6) D 471 (-58.1)
       wdata_in 186 (-36.4) wd_in 164 (-16.0) ...
   hold_repair: round 1, 479 s, worst 10.0 ps, TNS from -24251.5 to 0.0 ps
   worst slack max -10.64

The write-address and write-enable misses are gone as well. Setup after the repair is -10.6 ps on the ingress port paths (``ing_tdata[10]`` to ``u_ingress.replay_len_err``), against -4.5 ps in run 12 elsewhere; the macro paths do not appear among the worst. Since hold repair cleared run 12's misses in one round anyway and the rule cost 6 ps of setup, the rule was withdrawn (commit 1400c67) and run 12's tree was routed as it was.

Detailed routing ran on 10 threads (commit 10759e4, 64 iterations allowed). Its first iteration took 64 minutes, with a peak of 45.9 GB, and left 55,951 violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    964      0   1118      0     69      0     49      0
   EOL                  0   1644      0    470      0    527      0    127      0     18      0      4
   Metal Spacing      290   1130      0   4824      0   2809      0   1288      0    234      0     58
   Recheck             51   9184      0   5507      0   1614      0    339      0     20      0      7
   Short                0   3179    174   1597     58   1689    123    953     15    146      6     47
   eolKeepOut           0  10254      0   1750      0   2860      0    639      0    102      0     12

The second iteration reached 20% in 19 minutes at 46.3 GB, with the machine beginning to swap, and was stopped there, so run 12 has no routed database. The router needs the whole machine at this size.

Detailed routing, second attempt
--------------------------------

Run 12's global-route database was routed again from the start on 12 threads (commit 1400c67, 64 iterations allowed), with the router on jemalloc and nothing else on the machine but a CI run (ba1f1b5, 3 cores) during the second and third iterations. At the same points of the first iteration, glibc had held 31 to 37 GB and jemalloc held 9.8 to 32 GB, since it hands freed memory back. The first iteration left the same 55,951 violations as the first attempt on 10 threads.

.. code-block:: text

   iteration   time      peak      violations after it
   0           58:17     40.7 GB   55,951
   1           91:24     41.5 GB   10,834
   2           96:22     41.5 GB    8,586   (CI shared the machine)
   3           76:58     41.5 GB    2,486

After iteration 2, the violations are:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    288      0    223      0     20      0     19      0
   EOL                  0    209      0    135      0    157      0     39      0      7      0      2
   Metal Spacing       97    262      0   1717      0    641      0    190      0     81      0      8
   Recheck             18    489      0    285      0     23      0      0      0      0      0      0
   Short                0    280     20    397      8    283      8     55      1     25      0      5
   eolKeepOut           0    993      0    550      0    826      0    183      0     36      0      6

After iteration 3, 2,486 violations were left: M3 spacing 550, M2 to M4 end-of-line keep-out 171, 168 and 200, shorts on M2 to M4 97, 154 and 88. Iteration 4 had started when the work landed. The routed wire after iteration 2 is 1,192,507 um long, against 1,441,785 um estimated at global route.

Cell density on the global-route database is even, so the router's time does not come from a few crowded spots: of 1,605 bins of 5 x 5 um outside the macros, 913 hold 50 to 70% cell area, 58 more than 80% and 4 more than 90% (worst 96%), with a median of 297 signal pins a bin. The hour or more per iteration is then more likely to follow from the design's size than from crowding. Where its violations lie was not read, since the router writes its violation report every fifth iteration and at its end.
