First detailed route
====================

Run 6 took the frozen RTL from an empty build folder through every stage, on 8 threads up to global routing and on 11 for detailed routing. Two changes since run 5 made the difference: scan chains that keep the flops of one clock net together, and hold repair in rounds with the kit's HB delay cells. Hold repair after the tree fell from 77 minutes with misses left to 14 minutes with none.

Scan stitching
--------------

Inside each window of 24 flops, ``flow/scan_stitch.tcl`` now orders the flops by clock net (the root or one clock gate's output) after the domain. On run 6's globally placed design, scan inputs fed from a flop on another clock net fell from 14,082 (the run 5 script, measured on the same database) to 9,276. Windows of 48 and 96 flops gave 7,966 and 6,841, which did not justify the longer scan wires, since the gated flops are spread through the placement. The chains kept their 350 lockup latches.

Hold repair
-----------

In runs 4 and 5, one ``repair_timing -hold`` call ended at -97.5 ps after 15,365 BUFx2 cells, and a second call at global route ran for over 80 minutes. In the resizer's source, an insertion that worsens the worst setup slack is backed out and the count of inserted buffers is reset with it, so the progress test can end the call after one sweep over the endpoints. A BUFx2 adds only a few picoseconds at the fast corner, so one sweep does not reach -100 ps. ``flow/hold_repair.tcl`` frees the RVT HB1 to HB4 delay cells for the repair only, repeats the call while each round takes back at least a tenth of the TNS, and counts misses by library pin before and after.

.. code-block:: text

   hold_profile after the tree, before hold repair: 5798 of 80518 endpoints miss hold: SI 3624 (-99.7) D 858 (-70.9)
       addr_in 52 (-57.5) SE 60 (-50.2) we_in 6 (-49.3) ce_in 6 (-47.8) wd_in 916 (-47.0) waddr_in 38 (-38.7) ...
   [INFO RSZ-0046] Found 9864 endpoints with hold violations.
   hold_repair: round 1, 829 s, worst 10.0 ps, TNS from -70970.1 to 0.0 ps
   hold_profile after hold repair: 0 of 80518 endpoints miss hold:

One round fixed every endpoint with 7,725 HB4xp67 cells (counted in the database; the resizer's own count of 257 is wrong, since it resets when an insertion is backed out) for 2.8% of area. At global route, 5 endpoints missed hold and 317 were inside the 10 ps margin, and one round of 242 s fixed them with 307 more cells.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 5
     - run 6
   * - setup after placement and repair, slow corner
     - +0.65 ps
     - +0.70 ps
   * - hold misses after the tree, before repair
     - 7,161 (5,898 scan inputs)
     - 5,798 (3,624 scan inputs)
   * - setup after the tree and repair
     - -39.2 ps, TNS -1.40 ns
     - -7.6 ps, TNS -0.02 ns
   * - hold after the tree and repair, fast corner
     - -97.5 ps
     - +8.8 ps
   * - repair after the tree
     - 77 min
     - 49 min (setup 20, hold 14)
   * - global-route overflow
     - 0
     - 0
   * - setup at global route, after setup repair
     - -2.5 ps
     - +0.01 ps
   * - setup and hold at global route, end of stage
     - not reached
     - -12.1 ps (TNS -49 ps), +10.0 ps
   * - global routing with both repairs
     - over 120 min, not finished
     - 19 min

Clock-tree study
----------------

Four tree changes were judged on run 6's placed database before repair (both corners, estimated wires, the flow SDC):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tree
     - hold misses, fast corner
     - hold TNS, fast corner
     - register arrival sd, slow corner
   * - the flow's (``flow/cts.tcl``)
     - 5,165
     - -70.9 ns
     - 19.6 ps
   * - ``-balance_levels``
     - identical (the option is obsolete, ``CTS-0132``)
     -
     -
   * - ``-no_insertion_delay``
     - 5,394
     - -128.6 ns
     - 56.3 ps
   * - an HB cell ahead of each early clock gate
     - 5,483
     - -65.0 ns
     - 10.8 ps

Delaying the early gates halves the spread of register arrivals but adds misses. The scan-input misses come from the 5% early and late derates on clock paths that part just below the root buffer, about 30 ps at the fast corner, rather than from skew: 986 of the failing scan inputs in the last variant are clocked no later than their launching flop. No tree change was taken. The builder's 198 balancing delay buffers sit below that split, and a tree that puts them above it is not yet tried.

Detailed routing
----------------

The router's first attempt stopped at once, since this OpenROAD takes its layers only from ``set_routing_layers`` (``DRT-0509``). The next two were stopped by the kernel's out-of-memory killer at 45 GB during the first iteration, on 11 and then 7 threads: the router's memory grew with the routed area, not with the thread count (18 GB at 10% of the first iteration on either count, 33 GB at 20%). The machine has 47 GB. With a 64 GB swap file added to the machine (outside the repository), the third attempt held at about 42 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62442.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   3452      0    627      0    250      0     30      0      4      0      0
   Metal Spacing      208      0   1447      0   4207      0    857      0    453      0     28      0      0
   Recheck             50      0   9944      0   5871      0   1206      0    171      0      7      0      0
   Short                0      4   5222    182   1594     31    506     64    361      3     16      1      1
   eolKeepOut           0      0  21078      0   2241      0   1121      0    126      0     18      0      0
   [INFO DRT-0267] cpu time = 09:09:07, elapsed time = 00:53:23, memory = 46298.32 (MB), peak = 47726.32 (MB)

M2 holds 41,143 of the violations, and it carries 47.7% of its global-route capacity against 20% on M4 and 26% on M5. A higher global-route adjustment on M2 and M3 than the flat 0.25 of ``flow/global_route.tcl`` would move wire up before the router starts. It is not yet tried, since each trial costs an hour of detailed routing here. The first two of the router's 64 iterations were run (``DRT_ITERATIONS=1 ANTENNA_ROUNDS=0``) so that the later stages could start.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - stage
     - minutes
     - peak memory
   * - synthesis
     - 10
     -
   * - floorplan, power grid, scan swap
     - 0.4
     - 0.5 GB
   * - global placement with electrical repair
     - 9.6
     - 2.5 GB
   * - scan stitching
     - 0.4
     - 1.4 GB
   * - placement with setup repair and SLVT recovery
     - 5.5
     - 2.5 GB
   * - clock tree
     - 1.3
     - 2.2 GB
   * - repair after the tree
     - 49
     - 3.8 GB
   * - global routing with setup and hold repair
     - 19
     - 6.3 GB
   * - detailed routing, first iteration
     - 53
     - 47.7 GB, with swap

Not run
-------

The router's second iteration was cut off when the machine stopped, so run 6 left no routed database. Fill, the final database, the GDS, the hand-off views, the whole ``signoff run``, gate-level simulation on the final netlist, power and IR drop, and the own checks on the final database were not run in run 6.
