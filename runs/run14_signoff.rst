Run 14: repeater spacing, router patches and port hold
======================================================

Run 14 takes run 12's synthesized netlist and floorplan (commit efbe80d) through placement with repeaters at most 100 um apart (commit c1b77a9), and from there through the tree, the clock ECO, repair and global route with the flow of that commit. It was built to judge the repeater spacing on extracted wires, where run 13 kept three slew misses on 154 um nets between repeaters. The stages up to global route were run outside the build folder on 6 threads, and are described with run 13's slew misses in :doc:`run13_signoff`.

The router ran on 12 threads from the global-route database. Iteration 0 took 72.6 minutes (peak 41.0 GB) and left 56,689 violations. Iteration 1 was stopped after about 50 minutes, at about 45%, since it would not have ended in time for the final stage and a whole sign-off run, and the route was cut after iteration 0 (``ROUTE_CUT_FROM`` on the router's snapshot, ``make route-cut``).

The final stage was run three times on that route, and each run led to a change in it:

.. list-table::
   :header-rows: 1

   * - final stage
     - setup, hold (ps)
     - swaps
     - sign-off
   * - commit 46e5e71: router's patches kept (``flow/final_write.tcl``)
     - -4.22, +0.15
     - 268
     - not run; a path launched by an LVT scan flop kept -4.2 ps
   * - commit c032890: a last setup round with flops, hold repaired to 5 ps
     - +0.95, +5.11
     - 297
     - whole ``--record`` run: hold -2.94 ps at FF on ``ing_tdata[10]``
   * - commit 1d99030: the SDC read on the extracted wires
     - +0.95, +5.11
     - 305
     - ``--only slack``: 36 of 36 items pass, setup +0.95 ps, hold +5.11 ps

Before the ECO, the stage read setup -34.53 ps and hold -1.56 ps (-1.72 ps with the SDC read on the extracted wires). Every run of the stage reported no slew or capacitance miss on extracted wires.

Port hold at FF
---------------

The SDC sets each port's budget against the mean clock arrival of the registers, measured when the SDC is read (``at_mean_arrival``). The final stage read it before the extraction, so the budget followed the arrivals on the router's database without parasitics. Sign-off reads it on its own extraction. On run 14's final database the two chose different reference pins for ``ing_tdata[10]`` at FF: ``g_decoder[2].u_viterbi.branch_address[2]`` at 279.32 ps in the stage, ``u_softbuf.dispatch.next_slot.g_entry[43].value[0]`` at 267.73 ps in sign-off. Timed again in a session of its own, the same path gave:

.. list-table::
   :header-rows: 1

   * - session
     - reference arrival (ps)
     - hold slack (ps)
   * - fast corner, SDC read before the parasitics
     - 279.32
     - +8.65
   * - both corners, SDC read before the parasitics
     - 279.32
     - +8.65
   * - fast corner, SDC read after the parasitics
     - 267.73
     - -2.94 (sign-off: -2.94)
   * - both corners, SDC read after the parasitics
     - 268.95
     - -1.72

The final stage now reads the SDC after the parasitics, and repairs hold up to 5 ps, which covers the 1.2 ps that the slow corner still moves the fast corner's reference with both corners loaded. On the same route this gave hold +5.11 ps in sign-off's slack check.

Sign-off
--------

``signoff run signoff/sigx.toml -j 12 --record`` on the final database of commit c032890's final stage, its GDS and views, with the pending list of commit c6a3b93, took 39 minutes:

.. code-block:: text

   SIGNOFF FAIL sigx (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        34 of 36 items passed, 598 s
           fail hold/func/FF: -0.002939 ns (at least 0), ing_tdata[10] to u_ingress.replay_hdr_err$_SDFFE_PP0P_/D; 3 of 55267 endpoints miss, by 0.007298 ns in all
   FAIL  clocks       20 of 22 items passed, 2163 s
           fail slew/func/TT: 60.663 ps (at most 60), u_rumap.u_context.g_entry[57].high[47]$_DFF_P_/CLK; 2 of 27002 pins over
   FAIL  electrical   13 of 14 items passed, 590 s
           fail pending/*: nothing fails under the pending row sigx:electrical:*: remove the row
   OPEN  lvs          6 of 7 items passed, 576 s
   OPEN  routing      4 of 43 items passed, 2326 s
   OPEN  drc          3 of 21 items passed, 1210 s

Slew on extracted wires now passes at SS and FF, and the electrical pending row is removed. The slack failure is the port hold above, which the final stage of commit 1d99030 clears on the same route (``signoff run --only slack``, 436 s). The whole sign-off was not run again on that database. The two clock pins over 60 ps at TT are a new miss, 0.66 ps over, with a pending row; run 13 had none with the same clock ECO on another placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - slew pins over 0.32 ns at SS, FF
     - 3, 2
     - 0, 0
   * - setup at SS, hold at FF (ps)
     - +0.8, +0.3
     - +0.95, -2.94 (record run); +0.95, +5.11 (commit 1d99030)
   * - clock pins over 60 ps at TT
     - 0
     - 2 (60.663 ps)
   * - lvs gds/wires
     - 59 missing
     - pass
   * - lvs shorts
     - 2,173
     - 2,181
   * - routing rule items failing
     - 46 of 50
     - 39 of 43
   * - corner spacing M2, M3, M4 (routing)
     - 1,844, 10,258, 3,518
     - 18, 19, 11
   * - drc deck items failing
     - 23 of 25
     - 18 of 21
   * - router's violations after iteration 0
     - 55,382
     - 56,689 (sign-off's count 32,566)
   * - power on the workload
     - 107.5 mW
     - 108.3 mW
   * - static IR drop
     - pass (2.17%, 1.94%)
     - pass
   * - gatesim: sustained rate, read latency
     - 2,313, 4
     - 2,313, 4
   * - cell area, wire length
     -
     - 20,491 um2, 1,203,196 um

The IR and power figures rest on the typical-only SRAM views and are estimates. The corner-spacing figures fell because the final database now keeps the router's patches (:doc:`gds_wires`).

Own checks
----------

Both final databases pass every own check: scan chains 0 misses (32 chains of 835 to 837 flops, 248 lockup latches), SLVT 4.30%, floorplan 0 misses (utilization 95.45% with fill), macro clocks 12 of 12, scan shift 32 of 32 on the final netlist, and every view passing ``make views-check`` (11 items). The database of commit 1d99030 was built outside the build folder on 3 threads, with its views, from the same routed database.

Not run
-------

No router iteration after iteration 0 was kept, so every routing, drc and lvs figure rests on a route that has not converged. The single-step continuation (``make route-steps``, :doc:`route_steps`) was run twice from run 14's iteration-0 snapshot after sign-off, and both runs stopped in the check pass with DRT-1231. The whole sign-off was not run on the database of commit 1d99030, only its slack check.

Clock slew at TT (final stage of commit 72abdbb)
------------------------------------------------

The record run found 2 of 27,002 register clock pins at 60.663 ps at TT, on the leaf net of ``u_rumap.u_context.g_entry[57].u_high_gate``, driven by an LVT BUFx12. The final stage of commit 72abdbb loads the typical corner too and, after its hold round, swaps the driver of each clock net with a register clock pin over 57 ps one flavor faster (``eco_clock_slew`` in ``flow/eco_vt.tcl``). A swap is kept only if the net's worst typical slew falls and the registers on the net keep their setup and hold margins. Its typical reading of that pin is sign-off's, 60.663 ps.

Run again on run 14's route (4 threads, 12.8 minutes, 6.3 GB), the stage swapped that driver and one other to SLVT: the pin went to 59.401 ps, and 3 pins stayed over 57 ps on the net whose driver was then SLVT. It ended with 307 swaps, setup +0.95 ps and hold +5.11 ps. ``signoff run --only clocks,slack`` on the database it wrote passed clock slew in both modes and at every corner, and 36 of 36 slack items (setup +0.95 ps, hold +5.11 ps). It failed only the pending row for clock slew, which no longer excused anything, and that row is removed. The whole sign-off was not run on this database.

