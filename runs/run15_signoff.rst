Run 15: run 12's route carried on
==================================

Run 15 takes run 12's routed database, cut after the router's iteration 3, one repair step further with the single-step continuation, and from there through the final stage of commit 72abdbb, the GDS, the views, a whole ``signoff run --record`` and the own checks. Run 12 is the current RTL's netlist and floorplan (commit efbe80d) with the flow of commit 10759e4 from the tree and its second routing attempt from commit 1400c67 (:doc:`reworked_units`, :doc:`run12_signoff`). Its placement, power grid and scan order therefore predate the repeater spacing of run 14, the grid of run 13 and the synchronizer order of run 13, and the classes that those fixed fail here again. The run was made to learn whether the route can be carried across runs at all, and how far one step takes it.

Route
-----

``make route-steps`` of commit ba25923 ran on 14 threads with ``DRT_STEPS=40`` and ``DRT_MINUTES=150`` from run 12's ``5_2_route.odb``. It first destroyed the wires of the 98 nets that reach one of their pins away from every stored access point (``flow/off_access.py``, :doc:`route_steps`). The check step then visited every tile without DRT-1231 in 45.9 minutes and counted 8,221 violations. Repair step 1 (row 3 of the default schedule) took 92.6 minutes and left 2,945. The stage stopped before step 2 under its time budget, wrote the route after 139.6 minutes (peak 42.7 GB), and found no antenna violation on it.

.. list-table:: Sign-off on the route (``signoff run --record``, 12 jobs)
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - run 15
     - run 14 (route cut after iteration 0)
   * - violations in sign-off's count
     - 1,664
     - 32,566
   * - routing rule items failing
     - 33 of 37
     - 39 of 43
   * - shorts (routing check)
     - 504; by layer M2 168, M3 222, M4 99, M5 28, M6 12, M7 1
     - 6,184
   * - end-of-line keep-out, M2 to M7
     - 138, 177, 218, 48, 24, 6
     - 10,389 on M2
   * - cut spacing, V3 to V6
     - 94, 72, 12, 8
     - not compared
   * - open nets
     - 0 of 119,348
     - 0
   * - deck items failing
     - 7 of 10: M4 spacing 8 and 20, M5 spacing 4, M6 spacing 4, M6 bends 2, V4 spacing 6, V5 spacing 3
     - 18 of 21
   * - LVS shorts traced in the GDS
     - 184
     - 2,181 (run 12 before this step: 136)

The sign-off counts of both runs are read from their reports; the routing items list each rule by layer, so the totals are not the router's own count (2,945 at the end of the stage).

The LVS shorts rose from run 12's 136 to 184 although the router's count fell. Run 12's figure was traced in a GDS that the final stage of that time wrote after the extraction, without the router's patches (:doc:`gds_wires`), the 98 cleared nets were drawn again by the check step in its incremental mode, and the one repair step did not reach every tile it left in violation. No test here separates these causes.

Final stage and timing
----------------------

The final stage of commit 72abdbb read setup -26.37 ps and hold -12.71 ps on the extracted wires, and ended at setup +1.44 ps and hold -3.53 ps with 223 swaps in 12.5 minutes (6.5 GB). Its hold round found no swap for 5 endpoints. Sign-off then read:

- setup passes in both modes and at every corner;
- hold misses at one endpoint, ``scan_in[21]`` to ``u_rumap.u_context.g_entry[38].high[47]``'s scan input, by 4.6 ps at FF (0.3 ps at SS, 1.0 ps at TT);
- slew at SS misses on 77 pins (worst 0.386 ns on the soft-bit buffer's slot-list clock gates' SE pins), as run 12's placement had no repeater spacing: the stage's slew round swapped 14 drivers and left 86 pins on 5 nets in its own count;
- clock slew at TT misses on one of 27,004 pins, ``u_combine.pair_last``'s clock at 70.979 ps. The stage's clock round (``eco_clock_slew``) swapped 3 leaf drivers to SLVT and left 11 pins over 57 ps on 2 nets whose drivers were SLVT already;
- static IR drop misses with run 12's grid (3.67% on VDD, 3.71% on VSS, estimates on typical-only SRAM views);
- the request synchronizer's first stage feeds a scan lockup latch, as in run 12 (crossings).

Size, equivalence and the gate-level bench ended in errors in the record run, since the run's build folder lacked the synthesized netlist. With run 12's ``1_synth.v`` copied in, ``signoff run --only size,equiv,gatesim`` gave the results in the last section.

Own checks on the final database: SLVT 4.34% of 120,199 cells, floorplan 0 misses, macro clocks 12 of 12, scan chains 32 of 836 or 837 flops, scan shift 32 of 32, and the views check 11 of 11.

Size, equivalence and gate-level bench
--------------------------------------

``signoff run --only size,equiv,gatesim`` on run 15's final database, with run 12's synthesized netlist in the build folder (8 jobs): size passes at 106,980 synthesized cells, equivalence passes 6 of 6 items (compared with ``scan_en`` and ``scan_mode`` at 0), and the gate-level bench passes 24 of 24 items on the synthesized and final netlists.

Not done
--------

The route was not carried further than one step, and no antenna repair ran, since the route is not clean. The whole sign-off of run 15 is recorded in its report only; ``runs/signoff.csv`` keeps run 14's record, whose checks all ran.
