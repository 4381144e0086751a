Route continuation in single-step mode
======================================

The design needs more than five hours of detailed routing, so a route has to be carried from one run of the flow to the next. ``make route-steps`` (``flow/route_steps.tcl``, commit 7b6644f) continues a cut route in the router's single-step mode: it loads ``DRT_FROM``, runs one check step over every tile and then repair steps that rip up nets only around known violations, with the arguments of the default schedule's repair iterations. This record gives what the router does with a routed database, the trials on the platform's example design and the limits found. On the design its check pass stopped with DRT-1231 in both runs (last section).

What the router does with a routed database
-------------------------------------------

The facts below were read in the detailed router's source in OpenROAD's public repository (``TritonRoute.cpp``, ``dr/FlexDR.cpp``, ``dr/FlexDR_maze.cpp``, ``dr/FlexDR_init.cpp``, ``dr/FlexDRFlow.cpp``). The revision read is not known to be the one built here (26Q2), but the machine's binary holds the same entry points (``drt::detailed_route_step_drt``, the guide-tile and stubborn-tile flows, ``Skipping iteration``), and every behaviour below that the trials could show was seen in them.

Both modes start alike. The nets' wires are read from the database and kept, and every net with wires is marked as having initial routing. Pin access runs again unless ``-no_pin_access`` is given, in which case the access points stored in the database are used. The guides are read from the database and track assignment runs over all of them. The router then prepares its data, with the iteration counter at 0.

A plain ``detailed_route`` then runs the default schedule. When any net has initial routing, rows 0 to 2, which rip up every net, run in incremental mode instead (ripup mode 3). In that mode every tile is visited, nets without wires are routed and the nets with wires are only checked, so iterations 0 to 2 of a continuation change nothing in a fully routed database and repair starts at row 3. The rows that rip up every net later in the schedule (17, 25, 33, 41, 49, 57) are not changed. A database is written after each iteration that ends with violations when the ``snapshot`` debug level is set.

With ``-single_step_dr`` the router stops after its preparation, and each ``drt::step_dr`` runs one iteration with the nine arguments given, then advances the iteration counter. The wires reach the database only at ``drt::step_end``. Ripup modes are numbered 0 (violations), 1 (all), 2 (near violations) and 3 (incremental), and any other number is taken as 3.

Three rules decide what a step does on a loaded route:

- Violations are not kept in the database. A step in mode 0 or 2 returns at once when the router knows of none, so repair steps alone leave a loaded route as it is.
- In iteration 0 every tile is visited, and a net's boundary points on a tile edge come from track assignment, except for a net with wires in mode 3, whose points come from its wires. After iteration 0, a tile with no known violation in its DRC box is skipped.
- With 100 violations or fewer, a repair step routes tiles built around the guides of the nets in violation. When such a step changes nothing, the next one works on clusters of violations with three DRC and three marker costs, and after that steps are skipped until the arguments change (the offset and size do not count).

DRT-1231 is raised when a tile builds a pin for which none of the access points lies inside the tile. It was not seen in any trial here.

The default schedule, with the route shape cost of 8 and marker cost of 32, has these rows. Every row has a size of 7 unless noted. Near-violation rows (23, 30, 37, 44, 51, 58) use costs of 8 and 32 and the fixed-shape cost of their group.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 12 12 14 12

   * - rows
     - ripup mode
     - maze end
     - DRC cost
     - marker cost
     - fixed-shape cost
     - decay
   * - 0 to 2
     - all, offsets 0, -2, -5, guides followed
     - 3
     - 8
     - 0, 8, 8
     - 8
     - 0.95
   * - 3 to 9
     - violations, offsets 0 to -6
     - 8
     - 8
     - 32
     - 16
     - 0.95
   * - 10 to 16
     - violations
     - 8
     - 16
     - 32
     - 24, 32 from row 15
     - 0.95
   * - 17
     - all, offset -3
     - 8
     - 8
     - 32
     - 32
     - 0.95
   * - 18 to 24
     - violations, row 23 near
     - 8
     - 32
     - 32
     - 32, 80 from row 20
     - 0.95
   * - 25
     - all, size 5, offset -2
     - 8
     - 8
     - 32
     - 80
     - 0.95
   * - 26 to 32
     - violations, row 30 near
     - 8
     - 64
     - 64
     - 80, 400 from row 30
     - 0.95
   * - 33, 41, 49, 57
     - all, size 3
     - 8
     - 8
     - 32
     - 400, then 800
     - 0.95 to 0.999
   * - 34 to 40
     - violations, row 37 near
     - 8
     - 128
     - 128
     - 400, 800 at row 40
     - 0.95, 0.99 at row 40
   * - 42 to 48
     - violations, row 44 near
     - 16
     - 128
     - 128
     - 800
     - 0.99
   * - 50 to 56
     - violations, row 51 near
     - 32
     - 256
     - 256
     - 800
     - 0.999
   * - 58 to 64
     - violations, row 58 near
     - 64
     - 512
     - 512
     - 800
     - 0.999

The stage
---------

``flow/route_steps.tcl`` loads ``DRT_FROM`` and starts single-step mode with ``-no_pin_access``, so that the access points are the ones the wires were drawn to. Its first step is a check step in mode 3 with row 0's arguments: it visits every tile, routes any net without wires and leaves the loaded route's violations known to the router. Repair steps in mode 0 follow, one for each violation-mode row of the schedule from ``DRT_FIRST`` (default 3), until no violations are left or ``DRT_STEPS`` (default 20) steps have run. The last row is repeated if the list runs out. ``drt::step_end`` then writes the wires, and the outputs are those of ``flow/detail_route.tcl``: ``5_2_route_drt.odb``, the router's report, the antenna rounds and ``5_2_route.odb``. The antenna rounds run only when the steps ended without violations, since each round routes again in full and would undo the cut. The rows that rip up every net are left out, as are the near-violation rows.

No database can be written between steps, so a run that is stopped before ``drt::step_end`` loses all its steps. A run that is cut by ``DRT_STEPS`` writes its route, and the next run continues from it.

Trials
------

Trials were run on the platform's example design ``gcd`` (about 500 pins), taken to global route by the platform's flow with its own settings, and on a denser copy (core utilization 70%, placement density 0.75), called gcd dense below. Routing layers were M2 to M7 (clock M4 to M7), on 2 threads, with the scripts and databases outside the repository. The machine was shared with a 12-thread route, and two repeats of one trial took 37.6 and 28.2 s, so times are good to about 10 s. The snapshots came from a fresh route with the ``snapshot`` debug level. Violations are the router's count and, in a separate process on the written database, ``drt::check_drc``.

.. list-table:: Fresh routes (``flow/detail_route.tcl``)
   :header-rows: 1
   :widths: 20 40 14 14 12

   * - design
     - violations after each iteration
     - time (s)
     - wire (um)
     - check_drc
   * - gcd
     - 63, 9, 8, 0
     - 62.8
     - 758
     - 5
   * - gcd dense
     - 62, 12, 6, 1, 1, 0
     - 106.7
     - 785
     - 0

The snapshots read 48, 11 and 13 violations with ``drt::check_drc`` after iterations 0, 1 and 2 of gcd, and 38, 12, 6, 1 and 1 after iterations 0 to 4 of gcd dense.

Each snapshot was continued by ``flow/detail_route.tcl`` with ``DRT_FROM`` (plain, as ``make route-more`` does) and by ``flow/route_steps.tcl`` (steps). The first count of each run is the count of its first pass over the loaded route.

.. list-table:: Continuations from snapshots
   :header-rows: 1
   :widths: 18 10 8 32 10 10 12

   * - design, snapshot
     - stage
     - time (s)
     - violations after each pass or step
     - wire (um)
     - vias
     - check_drc
   * - gcd, iteration 0
     - plain
     - 58.6
     - 49, 49, 49, 0
     - 763
     - 3,013
     - 0
   * - gcd, iteration 0
     - steps
     - 39.9
     - 49, 0
     - 764
     - 3,012
     - 0
   * - gcd, iteration 1
     - plain
     - 54.6
     - 13, 13, 13, 0
     - 763
     - 3,008
     - 2
   * - gcd, iteration 1
     - steps
     - 34.5
     - 13, 0
     - 763
     - 3,008
     - 2
   * - gcd, iteration 2
     - plain
     - 43.7
     - 12, 12, 12, 0
     - 760
     - 2,991
     - 5
   * - gcd, iteration 2
     - steps
     - 32.3
     - 12, 0
     - 760
     - 2,999
     - 5
   * - gcd dense, iteration 0
     - plain
     - 59.6
     - 49, 49, 49, 0
     - 777
     - 3,083
     - 0
   * - gcd dense, iteration 0
     - steps
     - 28.2
     - 49, 0
     - 779
     - 3,082
     - 0
   * - gcd dense, iteration 2
     - plain
     - 99.0
     - 17, 17, 17, 1, 1, 0
     - 785
     - 3,061
     - 0
   * - gcd dense, iteration 2
     - steps
     - 54.4
     - 17, 1, 1, 0
     - 785
     - 3,061
     - 0
   * - gcd dense, iteration 4
     - plain
     - 87.9
     - 12, 12, 12, 1, 1, 0
     - 785
     - 3,061
     - 0
   * - gcd dense, iteration 4
     - steps
     - 58.2
     - 12, 1, 1, 0
     - 785
     - 3,061
     - 0

Every continuation ended with no violations in the router's count, within about 1% of the fresh route's wire length. The steps saved pin access (7 to 11 s here) and the plain continuation's second and third check passes, which changed nothing. The check pass took 5 to 8 s, against 13 to 18 s for a fresh route's iteration 0, and the process peaked at 0.78 GB during it, against 1.25 GB.

A route carried over two runs also ended clean. From gcd dense's iteration 2 snapshot, ``DRT_STEPS=1`` stopped with 1 violation (``drt::check_drc`` 1) in 36.4 s, and a second run from its ``5_2_route_drt.odb`` read 6 violations in its check pass and ended with none after three steps in 79.1 s. ``DRT_FIRST=10`` from the same snapshot also ended with none after three steps (72.3 s). From global route, with no wires, the check step routed every net (62 violations) and one repair step cleared them, in 42.0 s against 106.7 s for the fresh route and at 776 um, so rows 1 and 2 were not needed on this design.

The check pass counts more violations on a loaded route than the run that wrote it (17 against 6, 12 against 1, 6 against 1), and ``drt::check_drc`` in a separate process differs from both. The 5 and 2 violations that ``drt::check_drc`` reads on some clean gcd routes are corner spacing on M2, where the router reports none, and the fresh route shows them too:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_126_ net:_128_
   	bbox = (5.9270, 3.9780) - (5.9350, 3.9960) on Layer M2

What failed
-----------

Repair steps without a check step did nothing. From gcd's iteration 0 snapshot, seven steps in mode 0 returned in 0.0 s each, the router's report held no violation, and ``drt::check_drc`` read the snapshot's 48. A continuation of this kind reports a clean route that is not.

A second single-step run in the same process did not work. After ``drt::step_end``, a new ``detailed_route -single_step_dr`` kept the 49 violations of the first and restarted at iteration 0, where a repair step draws boundary points from track assignment. On gcd dense its repair step ended with 51, the next (stubborn tiles) with 51, and the third was skipped, with the database unchanged (``drt::check_drc`` 38). A draft of the stage that wrote a database after every step this way counted one violation more in each run, ended after 20 steps with 20, and left 1 in the database.

``write_db`` between steps wrote the loaded wires (``drt::check_drc`` 38 after two steps that the router counted as clean), which is why the stage writes no snapshots.

Not tried
---------

Only ``gcd`` is installed among the platform's asap7 designs here, so nothing larger was run. The runs on the design are in the next section. The near-violation rows, the clip-size growth that the plain schedule applies after congested iterations, and the antenna rounds (no route here had an antenna violation) were not exercised.

Use on the design
-----------------

Against ``make route-more``, the stage saves pin access and two of the three check passes, so each run carries one full pass over the route before any repair. If the pass runs at run 12's pace, about 50 minutes on 12 threads, a continuation would save about 100 minutes over ``make route-more`` but still spend 50 minutes of each run on checking. A run must end at ``drt::step_end`` to keep anything, so ``DRT_STEPS`` has to be chosen from the time per step of the previous run, whereas ``make route-more`` leaves a database after every iteration. The stage can therefore carry the route over several runs only if the check pass is well inside a run and does not stop at DRT-1231, and on the design it did stop at DRT-1231 (below).

On the design
-------------

The stage of commit 7b6644f was run on run 14's iteration-0 snapshot (56,689 violations), on 14 threads with jemalloc, outside the build folder, with ``DRT_STEPS=1`` and ``ANTENNA_ROUNDS=0``. Pin access was skipped and track assignment took 23 s. The check step then stopped after 12.8 minutes in all, at between 20% and 30% of the tiles, with DRT-1231 on 8 pins (SI and D pins of flops in the combiner ring, the soft-bit buffer's queue state, the registers, the trace stage and a decoder's path metrics). Its memory reached 35.4 GB at 20% and 42.7 GB at the peak. The stored access points of ``-no_pin_access`` therefore do not avoid the error.

The cure in the sign-off tool's help on closing was then tried: the wires of the 8 nets on those pins were destroyed (``odb::dbWire_destroy``, in a script outside the repository) and the stage run again from that database. It passed 20% after 9 minutes with no error and counted 23,955 violations by 30%, and 4 other pins raised DRT-1231 between 30% and 50%:

.. code-block:: text

   [ERROR DRT-1231] Pin u_softbuf.fill.queue_state.g_entry\[55\].value\[5\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_softbuf.fill.queue_state.g_entry\[53\].value\[19\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_regs.u_core.settle_count\[4\]$_SDFFE_PP1P_/D does not have access point
   [ERROR DRT-1231] Pin g_decoder\[1\].u_viterbi.u_acs.metric\[619\]$_DFF_P_/SI does not have access point

The second run stopped when half of the tiles were done, after 22.2 minutes in the check step (24.9 minutes in all, peak 43.3 GB), with those 4 pins named. At that rate the whole check pass would take about 45 minutes on 14 threads, but no run got through it.

Each pass over the tiles raises the error on pins that the previous pass had not reached, so clearing the named nets one run at a time takes several runs of 10 to 25 minutes. The error comes from a tile that holds a pin whose wire reaches it while none of its access points lies in the tile. Clearing, before the first pass, every net with a pin that its wire touches away from its access points would need that test written against the database, which has not been done.


Clearing nets off their access points (run 15)
----------------------------------------------

The router raises DRT-1231 in a tile when one of a net's wire ends in the tile lies on a pin of that net, so that the pin joins the net's pins in that tile, while none of the pin's access points lies in the tile. A wire that reaches a pin at one of its access points cannot do that, since that access point is then in the tile too. ``flow/off_access.py`` therefore lists every net whose wire reaches one of its own instance pins at a point that is not one of that pin's access points, taken from every pin-access class of its master in the database, and destroys those nets' wires. ``make route-steps`` runs it on the copy of ``DRT_FROM`` before the router starts, so that the check step draws those nets again from their guides. Its report is ``build/flow/reports/5_2_off_access.txt``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - database
     - pin touches
     - nets listed
     - pins that had raised DRT-1231
   * - gcd, fresh route (clean)
     - 2,340
     - 0
     - none
   * - run 12's route, cut after iteration 3
     - 875,847
     - 98
     - 1 of 1 listed (the ``make route-more`` continuation of run 12)
   * - run 14's iteration-0 snapshot
     - 884,144
     - 504
     - 12 of 12 listed (both ``route-steps`` runs)

Every reach that the test lists is on M2. It reads about 120,000 nets in 80 s and 0.5 GB. A wrong reading of the access points' frame would list nearly every pin, and the clean gcd route lists none. The test does not cover block pins.

Run 15 continued run 12's route (cut after iteration 3, 2,486 violations in the router's count when it was cut) with commit ba25923's stage on 14 threads, ``DRT_STEPS=40`` and ``DRT_MINUTES=150``. ``DRT_MINUTES`` lets no repair step start that would be expected, from the longest step so far, to end after that many minutes, so that the run reaches ``drt::step_end`` and writes its route.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - part
     - minutes
     - violations after it
     - peak memory
   * - test and clearing (98 nets)
     - 1.4
     - not counted
     - 0.5 GB
   * - check step, every tile in ripup mode 3
     - 45.9
     - 8,221
     - 41.7 GB
   * - repair step 1, schedule row 3
     - 92.6
     - 2,945
     - 42.7 GB (the stage)

No DRT-1231 was raised. The check step counts 8,221 on a route that the run which wrote it counted at 2,486, as the gcd trials showed on a smaller scale. The stage stopped before step 2, since at 139 minutes a second step as long as the first would have ended after its 150 minutes, and wrote its route: 1,302 metal spacing, 611 end-of-line keep-out, 552 shorts, 187 cut spacing, 115 end-of-line spacing, 16 cut shorts and 162 recheck markers in the router's report. No antenna violation was found on it. Each repair step over about 8,000 violations spread across the die visits most tiles, so a step takes about as long as a full iteration of a fresh route at this size; carrying the route on takes about 46 minutes of checking in each run before its first repair. Sign-off's counts on run 15's route, after the final stage, are in :doc:`run15_signoff`: 1,664 routing violations with 504 shorts, 47 deck errors and 184 LVS shorts, against 32,566 violations, 18 of 21 failing deck items and 2,181 LVS shorts on run 14's route cut after iteration 0.
