Runs
====

Every run of the flow that decided something, newest last. Slack is setup slack at the slow corner with ideal clocks, 5% derates and the SDC's uncertainty, from the placed database with estimated wires. Hold, global-route overflow and DRC have no figure until the clock tree and routing exist.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 12 8 10 8 20

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - 1
     - d6c4b3c
     - detailed placement
     - -411
     - -1,213
     - not run
     - not run
     - not run
     - 191,644 cells, 34,793 um2, die 180.9 x 361.8 um
   * - 2
     - ce48f27
     - detailed placement
     - -157
     - -2.2
     - not run
     - not run
     - not run
     - 169,546 cells, 31,488 um2, die 172.8 x 345.6 um
   * - 3
     - 56652f1
     - clock tree and repair; global routing stopped in its overflow iterations
     - -0.6
     - -1.05
     - -72.8 ps after 5,132 hold buffers
     - not finished
     - not run
     - 33,959 um2 after the tree, die 172.8 x 345.6 um
   * - 4
     - 6603e9f
     - detailed placement with setup repair
     - +0.65 (-45.8 before repair)
     - 0
     - not run
     - not run
     - not run
     - 186,648 cells (19,188 ties), 32,387 um2, die 172.8 x 345.6 um
   * - 5
     - e2ca0a0
     - global routing with setup repair; hold repair at global route not finished
     - -2.5 (-61.2 before repair)
     - -0.0025 at one endpoint after repair; -1.40 after the tree
     - -104.1 ps at global route, -97.5 ps after the tree with 15,365 hold buffers
     - 0
     - not run
     - 35,023 um2 after the tree (61%), die 172.8 x 345.6 um
   * - 6
     - 574eba7 (detailed route d30d19f)
     - detailed routing, first iteration (the second was cut off when the machine stopped)
     - -12.1 at global route after hold repair (+0.01 after setup repair)
     - -0.049 at global route; -0.021 after the tree
     - +10.0 ps at global route, +8.8 ps after the tree, with 7,725 HB4 delay cells
     - 0
     - 62,442 after the first iteration
     - 34,903 um2 at global route (61%), die 172.8 x 345.6 um
   * - 7
     - 6c5a0ca (final stage 2009d64 and the commit after it)
     - final database and GDS, first detailed-route iteration only
     - -0.41 at global route after hold repair; +29.3 on extracted wires
     - -0.00074 at global route
     - +9.27 ps at global route; -66.9 ps on extracted wires
     - 0
     - 55,071 after the first iteration
     - 34,903 um2 (61%), die 172.8 x 345.6 um
   * - 8
     - 7cafbed to the tree; global route 30ec837, restarted at b27d684
     - rebuild from synthesis with the macro clock and register-name fixes; global routing (second attempt) and the router's first iteration
     - +0.11 at global route after setup repair (first attempt)
     - 0 after setup repair (first attempt)
     - +10.0 ps at global route (first attempt); +9.39 ps after the tree
     - 0 (first attempt)
     - 54,216 after the first iteration
     - 34,771 um2 after the tree (60%), die 172.8 x 345.6 um
   * - 9
     - 1ad9958 (flat synthesis)
     - rebuild from synthesis with flat synthesis and an outline from its area; global routing, detailed routing started
     - -39.2 at global route after repair (-118.8 before), ingress port paths
     - -1.68 at global route
     - +10.0 ps at global route; -34.2 ps at one endpoint after the tree, with 7,906 hold buffers
     - 0
     - 28,151 at 90% of the first iteration (not ended)
     - 29,694 um2 after the tree (63%), die 157.14 x 314.28 um
   * - 10
     - 024b260 (multiple-RU codes, ingress enable)
     - repair after the tree (restarted after it was stopped to free the machine for run 9's router)
     - -4.82 at placement after repair (-39.55 before); -10.6 after setup repair at the tree
     - -0.015 at placement
     - hold repair running
     - not run
     - not run
     - 17,708 um2 of synthesized cells, die 159.84 x 319.68 um
   * - 11
     - 56627e0 (RTL of run 10, scan order by leaf)
     - global routing; detailed routing not run
     - -18.3 at global route after repair (-324.3 before); -33.3 after the tree; -4.82 at placement, as run 10
     - -0.09 at global route
     - -46.6 ps on 4 endpoints at global route (lockups); +9.6 ps after the tree, with one round of hold repair
     - 0
     - not run
     - 30,316 um2 after the tree (62%), die 159.84 x 319.68 um
   * - 12
     - efbe80d to placement, 10759e4 from the tree (reworked combiner, decoders and soft-bit buffer)
     - final database, GDS, views and a whole sign-off run, on the route cut after the router's fourth iteration
     - -0.67 at global route after repair (-66.2 before); -4.53 after the tree; +1.33 at placement
     - -0.00094 at global route
     - +10.0 ps at global route; +8.6 ps after the tree, with one round of hold repair
     - 0
     - 55,951 after the first iteration (64 minutes, 45.9 GB); second iteration stopped at 20%. Routed again on 12 threads (1400c67): 10,834 after iteration 1, 8,586 after iteration 2, 2,486 after iteration 3; its continuation stopped with DRT-1231, so the cut route went on to the final stage: setup +0.12 ps and hold -12.1 ps in sign-off
     - 28,343 um2 after the tree (61%), die 155.52 x 311.04 um
   * - 13
     - efbe80d to the floorplan (run 12's netlist), 7f75c30 from the power grid to the route, 6623363 for the final stage
     - final database, GDS, views and a whole sign-off run, on the route cut after the router's iteration 0
     - -1.42 at global route after repair (-70.8 before); -6.16 after the tree; +1.33 at placement; +0.8 in sign-off
     - -0.0014 at global route
     - +10.0 ps at global route; +9.5 ps after the tree, with one round of hold repair; +0.3 ps at FF in sign-off
     - 0
     - 55,382 after iteration 0 (61 minutes on 12 threads, 41.1 GB), cut there; sign-off: 2,173 shorts, 23 of 25 deck items failing
     - 28,346 um2 after the tree (61%), die 155.52 x 311.04 um
   * - 14
     - efbe80d to the floorplan (run 12's netlist), c1b77a9 from placement to the route, c032890 for the final stage of the record run and 1d99030 for the final stage after it
     - final database, GDS, views and a whole sign-off run, on the route cut after the router's iteration 0
     - -1.50 at global route; -8.38 after the tree; +1.33 at placement; +0.95 in sign-off
     - -0.0135 after the tree
     - +10.01 ps at global route; +9.63 ps after the tree; -2.94 ps at FF in the record run, +5.11 ps with the final stage of 1d99030 (``--only slack``)
     - 0
     - 56,689 after iteration 0 (72.6 minutes on 12 threads, 41.0 GB), cut there; sign-off: 2,181 shorts, 39 of 43 routing items and 18 of 21 deck items failing
     - 28,542 um2 at global route, die 155.52 x 311.04 um
   * - 15
     - run 12's route (efbe80d, 10759e4, 1400c67) continued with ba25923, final stage 72abdbb
     - one repair step on run 12's route, final database, GDS, views and a whole sign-off run
     - +1.44 in sign-off
     - 0
     - -4.6 ps at FF in sign-off, one endpoint (``scan_in[21]``); -3.53 ps in the final stage
     - 0 (run 12)
     - 8,221 in the check step, 2,945 after one repair step (139.6 minutes on 14 threads, 42.7 GB); sign-off: 1,664 routing violations, 504 shorts, 184 LVS shorts, 7 of 10 deck items failing
     - 28,384 um2 on the final database, die 155.52 x 311.04 um
   * - 16
     - e214d1d (RTL and constraints), 5b88dbf (flow)
     - final database, GDS, views and a whole sign-off run, on the route cut after the router's iteration 0
     - +0.08 at global route; -13.16 after the tree; +1.53 at placement; +0.23 after the final stage
     - 0 at global route
     - +10.02 ps at global route, with three delay cells from the hold patch; +5.48 ps after the final stage
     - 0
     - 56,216 after iteration 0 (73.8 minutes on 12 threads, 41.1 GB), cut there; sign-off: 32,876 routing violations, 6,272 shorts, 2,284 LVS shorts, 17 of 20 deck items failing
     - 28,519 um2 at global route, die 155.52 x 311.04 um

   * - 17
     - 7b95625 (RTL), 5b88dbf (constraints and flow)
     - final database, GDS, views and a whole sign-off run, on the route cut after the router's iteration 0
     - +0.04 at global route; -52.08 after the tree; +0.07 at placement; +0.03 after the final stage
     - 0 at global route
     - +4.92 ps at global route, with three delay cells from the hold patch; +2.97 ps after the final stage
     - 0
     - 55,384 after iteration 0 (60.4 minutes on 12 threads, 41.3 GB), cut there; sign-off: 31,958 routing violations, 6,140 shorts, 2,253 LVS shorts, 16 of 19 deck items failing
     - 28,626 um2 at global route, die 155.52 x 311.04 um

Slack of run 3 is after the clock tree, with propagated clocks and estimated wires; of runs 4 and 10, after placement with ideal clocks; of runs 5 to 9, at global route with propagated clocks and global-route wires. Records: :doc:`trial_placement` (run 1), :doc:`buffer_rework` (run 2), :doc:`first_pass` (run 3), :doc:`placement_fixes` (run 4), :doc:`full_rebuild` (run 5), :doc:`first_route` (run 6), :doc:`first_signoff` (run 7), :doc:`macro_clock_rebuild` (run 7's whole sign-off and run 8), :doc:`flat_synthesis` (runs 9 and 10), :doc:`leaf_order` (run 11), :doc:`reworked_units` and :doc:`run12_signoff` (run 12), :doc:`run13_signoff` (run 13), :doc:`run14_signoff` (run 14), :doc:`run15_signoff` (run 15), :doc:`run16_signoff` (run 16), :doc:`run17_signoff` (run 17), with :doc:`gds_wires` and :doc:`route_steps`.
