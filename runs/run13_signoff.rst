Run 13: run 12's fixes to a whole sign-off run
==============================================

Run 13 takes run 12's synthesized netlist and floorplan (commit efbe80d, RTL unchanged since) through the flow that run 12's sign-off led to, and cuts the route after the router's iteration 0, so that the final stage, the views and a whole ``signoff run --record`` fit in the same session. It was built to judge the fixes for the misses of run 12 that do not depend on the route converging: hold at the scan inputs, slew on extracted wires, clock slew, static IR drop and the synchronizer crossing.

The flow is that of commit 7f75c30 from the power grid to the route, and the final stage is that of commit 6623363. Against run 12 it adds:

- the power grid with M8 and M9 at 10.8 um (14 pin shapes a rail) and a grid halo that lets the M5 straps reach the VSS rail under each macro
- the clock ECO after the tree at 52 ps (31 BUFx12, 169 clock pins over 52 ps at TT before it, none after, worst 50.4 ps)
- each synchronizer's first stage stitched right before its second stage (3 pairs)
- repair at global route with slew and capacitance margins of 20% and 10%
- 25 ps more hold asked of the scan inputs in the flow's constraints (from the tree's repair on)
- in the final stage, the driver of each net over the slew limit swapped one threshold step faster

The placement stage read the flow constraints of commit f669fbb, before the scan-input margin, which changes only hold. Placement repairs no hold, so its result does not depend on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads; route and final 12)
     - result
   * - global placement, stitch, placement
     - 382, 21 and 182 s
     - setup -42.0 ps before repair, +1.33 ps after; 7,425 SLVT cells back to RVT
   * - clock tree and clock ECO
     - 54 and 78 s
     - 31 buffers, no clock pin over 52 ps at TT on the estimate
   * - repair after the tree
     - 1,050 s (hold repair 558 s, one round)
     - setup -6.16 ps (TNS -22.3 ps), hold +9.49 ps; 2,309 hold misses before repair, 1,154 of them on SI pins
   * - global route
     - 801 s
     - no overflow (33.7% of the capacity), setup -1.42 ps, hold +10.01 ps, no slew or capacitance miss on the estimate
   * - detailed route, iteration 0
     - 61 minutes, 41.1 GB
     - 55,382 violations; cut there (``ROUTE_CUT_FROM`` on the snapshot, ``make route-cut``)
   * - final stage
     - 361 s
     - setup -43.53 to +0.76 ps (165 swaps), hold -1.73 to +0.30 ps (1 swap), slew misses 5 to 3 pins (5 swaps)

Sign-off
--------

``signoff run signoff/sigx.toml -j 12 --record`` on the final database, GDS and views, with the pending list of commit 5d4c744, in 78 minutes:

.. code-block:: text

   SIGNOFF FAIL sigx (not signed off): 20 passed; failed: crossings, ir, slack, clocks; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failures are pending rows with nothing left to excuse:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 618 s
           fail pending/synchroniser/u_regs.u_fabric.req: nothing fails under the pending row sigx:crossings:synchroniser/u_regs.u_fabric.req: remove the row
   FAIL  slack        36 of 37 items passed, 1376 s
           fail pending/*: nothing fails under the pending row sigx:slack:*: remove the row
   FAIL  clocks       22 of 23 items passed, 3160 s
           fail pending/slew/*: nothing fails under the pending row sigx:clocks:slew/*: remove the row
   FAIL  ir           2 of 3 items passed, 3228 s
           fail pending/*: nothing fails under the pending row sigx:ir:*: remove the row
   OPEN  electrical   7 of 13 items passed, 1369 s
           fail slew/func/SS: 3 pins over; worst place46512/A 0.3961 ns (at most 0.32), place46520/A 0.3897 ns (at most 0.32)

Crossings, slack, clocks and ir now pass, and their four pending rows are removed. Their figures:

.. list-table::
   :header-rows: 1

   * - item
     - run 12
     - run 13
   * - setup at SS (func)
     - +0.12 ps
     - +0.8 ps
   * - hold (func and shift), SS, TT, FF
     - -12.1, -11.2, -9.8 ps (``scan_in[21]``)
     - +1.6, +1.1, +0.3 ps
   * - slew misses at SS, TT, FF
     - 114, not read, 85
     - 3, 2, 2
   * - clock pins over 60 ps at TT
     - 10 of 27,004 (worst 72.5 ps)
     - none
   * - static IR drop, VDD and VSS (estimates)
     - 3.67% and 3.71%
     - 2.17% (15.2 mV) and 1.94% (13.5 mV)
   * - synchronizer first stages feeding anything but their second stage
     - 1 (a scan lockup)
     - none

The IR figures rest on the typical-only SRAM views and are estimates. The other results are in the table below; routing, drc and lvs are open on a route cut after iteration 0.

.. list-table::
   :header-rows: 1

   * - check
     - run 13
   * - lvs
     - 2,173 shorts (136 in run 12 after four iterations); 59 database wires missing from the GDS (29 in run 12)
   * - drc
     - 2 of 25 items pass
   * - routing
     - 4 of 50 rule items pass; corner spacing on M3 (10,258), M4 (3,518) and M2 (1,844) the most
   * - bench, coverage, mutants, gatesim, equiv, rtl, power
     - pass (107.5 mW on the workload, 2,313 decoded bits per 1,000 cycles and a read latency of 4 on the final netlist; gatesim 24 of 24; the rtl check rests 6 of 82,340 compare points on random cycles)

Slew misses left
----------------

The three pins are the inputs of BUFx3 repeaters at y = 113 to 116 um on the east edge, each driven over 154 um of wire by another BUFx3 at y = 258 um, which in turn takes an input port's buffer at the north edge (``input27700``, ``input27696`` and one more). The placement stage's repair put those two repeaters 145 um apart, and the global-route estimate passed the net with the 20% margin. On extracted wires its slew is 0.396 ns at SS and 0.362 ns at FF. Read again on the final database with the placement estimate (the kit's average signal RC) in place of the extracted parasitics, the same three pins give 0.178 to 0.182 ns against 0.335 to 0.396 ns, so the flow's estimate reads the slew of a long net at about half of what the extraction rules give. The final stage swapped the driving repeaters to SLVT, which took the worst from 0.398 to 0.396 ns. A shorter repeater spacing is the fix at its cause, and needs a new placement. With ``repair_design -max_wire_length 100`` in the placement stage (commit after 5b97711), a trial on run 13's stitched database inserted 983 repeaters on 970 nets and ended at the same setup slack after repair as run 13 (+1.33 ps, worst -45.1 ps after electrical repair against -42.0 ps), with 26,578 um2 of cells against 26,416 um2. Carried on from that placement through the tree, the clock ECO, repair and global route with the flow of commit c1b77a9 (outside the build folder, 6 threads), it reached setup -8.38 ps (TNS -13.5 ps) and hold +9.63 ps after the tree, and at global route setup -1.50 ps at one endpoint, hold +10.01 ps, no overflow (33.9% of the capacity) and 28,542 um2 against run 13's -1.42 ps, +10.01 ps and 28,402 um2. Nets whose pins span more than 120 um (half perimeter) fell from 435 to 23, the longest from 217.1 to 159.6 um. It has not been routed, so its effect on the extracted slew is not measured.

Not run
-------

No router iteration after iteration 0 was run, so every routing, drc and lvs figure rests on a route that has not converged. The own checks on the final database pass: floorplan 0 misses (utilization 95.45% with fill), SLVT 4.39%, macro clocks 12 of 12, scan chains 0 misses with the DLL rule of commit c4da837 (3 misses with the rule before it, the same three resized lockup latches as in run 12), scan shift 32 of 32, and every view passes ``make views-check``.
