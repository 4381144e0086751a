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

Records: :doc:`trial_placement` (run 1), :doc:`buffer_rework` (run 2).
