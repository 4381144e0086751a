Clock slew at the typical corner
================================

The requirements bound clock slew at 60 ps at TT. Run 7's whole sign-off run found 34 of 26,611 clock pins
over it on extracted wires (worst 87.89 ps). Run 12 has no routed database yet, so its tree was read on
the global-route estimate.

Run 12's global-route database (commit 10759e4), TT libraries only, ``estimate_parasitics -global_routing``:

- register and macro clock pins: 27,013, of which 14 over 60 ps; worst 85.30 ps at
  ``u_combine.pair_last`` (SDFHx1), on ``clknet_5_5__leaf_core_clk_regs``
- input pins on the tree's nets (``clknet_*``): 34,665, of which 107 over 60 ps on 14 nets

The cause is the same on each net: a branch or leaf driver stands 30 to 60 um from a group of its loads.
``clkbuf_5_5__f_core_clk_regs`` (BUFx12 at 16.1, 112.1 um) drives eleven leaf buffers at y = 142 to
169 um and one register; its own output slew is 11.8 ps and its loads see 85 to 151 ps. The fill
header's leaf buffer (73.1, 139.6 um) drives twelve registers at x = 15 to 33 um, y = 167 to 176 um
(62.9 to 68.9 ps). The clock ports are also driven by the constraints' BUFx2, so the root nets of
``core_clk`` and ``cap_clk`` have slow edges where the port stands far from the root buffer.

Trial ECO (``flow/clock_eco.tcl`` on a copy of that database, ``make clock-eco``)
---------------------------------------------------------------------------------

Each clock net with a load over 52 ps (8 ps under the limit) gets a BUFx12 at the centre of each group of
its slow loads (groups of loads within 20 um of each other; a single far load gets the buffer halfway),
and the rounds repeat on the nets the buffers make, with legalization and a new global route between
rounds.

.. list-table::
   :header-rows: 1

   * - round
     - clock pins over 52 ps
     - worst (ps)
     - buffers added
   * - 1
     - 138
     - 150.77
     - 32
   * - 2
     - 6
     - 76.55
     - 6
   * - 3
     - 4
     - 61.29
     - 2
   * - 4
     - 0
     - 51.26
     - 0

The 40 buffers add a stage to some branches and not to the others, and timing on the same estimate
(flow SDC, slow and fast corners) went from setup -0.67 ps (TNS -0.94 ps) and hold +10.0 ps to setup
-36.15 ps (TNS -323.7 ps, ``u_softbuf.count.header_odd``) and hold -35.40 ps (TNS -221.0 ps, mostly scan
inputs in ``g_decoder[2]`` and ``u_rumap``). The ECO is therefore not part of the flow. The slew is to be
read on extracted wires of the routed database first; the lasting fix is in the tree (the branch drivers'
places and the clock ports' driving cell), in a run that builds the tree again and repairs timing after it.

Tree builder settings, on run 12's placed database
--------------------------------------------------

Each trial built the tree again with ``flow/cts.tcl`` (run 12's settings plus the one named) outside the
build folder and read the tree's input pins at TT on the placement estimate, which gave 113 over 60 ps
on 15 nets for run 12's own tree (107 on 14 nets on its global-route estimate).

.. list-table::
   :header-rows: 1

   * - added to the tree builder
     - pins over 60 ps
     - nets
     - worst (ps)
   * - none (run 12)
     - 113
     - 15
     - 129.4
   * - ``-sink_clustering_max_diameter 20 -distance_between_buffers 25 -branching_point_buffers_distance 25``
     - 119
     - 17
     - 191.0
   * - ``set_max_transition 70`` on the design before the builder
     - 113
     - 15
     - 129.4
   * - ``-sink_clustering_max_diameter 25 -sink_clustering_size 10``
     - 192
     - 22
     - 142.1

None was better: the builder sizes its wire segments for the library's slew limit and does not read the
constraints' one, and smaller clusters gave more long branches, not fewer.

Buffers after the tree, before repair
-------------------------------------

The same ECO run on run 12's tree before repair (a copy of ``4_1_cts.odb``, placement estimate, outside
the build folder), then ``flow/cts_repair.tcl`` on its output, lets setup and hold repair see the new
stages. Three rounds put in 31 buffers (169 pins over 52 ps, then 3, then none; worst 50.43 ps).

.. list-table::
   :header-rows: 1

   * - after repair
     - run 12
     - with the 31 buffers
   * - tree pins over 60 ps at TT (placement estimate)
     - 113 (before repair)
     - 0, worst 50.43 ps
   * - hold misses before repair
     - 2,198 (worst -104.65 ps)
     - 2,291 (worst -95.45 ps)
   * - hold buffers in the one round of repair
     - 1,828
     - 1,560
   * - setup worst slack, SS
     - -4.53 ps
     - -6.17 ps
   * - hold worst slack, FF
     - +8.60 ps
     - +9.49 ps

The same trial carried on through ``flow/global_route.tcl`` (3 threads, 1,006 s, 5.2 GB peak):

.. list-table::
   :header-rows: 1

   * - at global route
     - run 12
     - with the 31 buffers
   * - overflow
     - 0 (33.72% used)
     - 0 (33.73% used)
   * - setup worst slack, SS
     - -0.67 ps (TNS -0.94 ps)
     - +0.02 ps (TNS 0)
   * - hold worst slack, FF, after repair
     - +10.0 ps
     - +10.02 ps (10 misses before repair, worst -9.36 ps)
   * - tree pins over 60 ps at TT (global-route estimate)
     - 107 on 14 nets, worst 150.8 ps
     - 2 on 2 nets, worst 61.7 ps (``clkbuf_leaf_166_core_clk_regs/A``)

The placement estimate reads these nets about 10 ps faster than the global route does, so the stage
after the tree wants a target near 45 ps rather than 52. The next run from the tree takes the ECO
between the tree and its repair; the run now routing (run 12) was built without it.
