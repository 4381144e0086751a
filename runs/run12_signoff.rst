Run 12 to a final database and a whole sign-off run
===================================================

Run 12's route was cut after the router's fourth iteration (2,486 violations, ``build/flow/5_2_route_drt.odb``, commit 1400c67's router script). The continuation from that database (``DRT_FROM=build/flow/5_2_route_drt.odb make route-more``, 12 threads) stopped 15 minutes into its first iteration:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
   [ERROR DRT-1231] Pin u_softbuf.dispatch.tail.g_entry\[23\].value\[1\]$_DFF_P_/D does not have access point

Every signal pin of that database holds a preferred access point (445,215 of 445,215, read with the database API), so the cause lies in how the router rebuilds pin access on a routed database and was not found. The continuation that passed on the platform's small example design does not carry over. A route from the start takes more than five hours for its first four iterations, which leaves no time for the final stage and sign-off in the same session. The continuation's log, read again, shows what the router does with a routed database: it reads the global-route guides again (1,399,985), runs track assignment on them and starts again at its iteration 0, with the database's wires as the nets' initial routing. A snapshot therefore saves none of the iterations that made it. In OpenROAD's detailed router, DRT-1231 is raised when a routing window holds a pin that an existing wire touches while none of that pin's access points lies inside the window. The sign-off tool's help on closing (asap7, at 20,000 cells and more) names the same stop on an ECO's route and a cure: destroy the wires of the named nets and route again. That was not tried here, since each attempt takes 15 minutes and 41 GB before the stop, and the restarted iteration 0 was no faster than a first one: it reached 20% after 10 minutes, where run 12's route from the global route reached it after 3.

The cut route was therefore taken as it stands: ``make route-cut`` (``flow/route_cut.tcl``) checks antennas (none) and writes ``5_2_route.odb`` with no more router iterations, and every figure below rests on a route that has not converged.

Final stage
-----------

``make final`` took 6 minutes on 12 threads. On extracted wires, with both corners loaded, setup was -26.21 ps and hold -2.03 ps before the threshold-voltage ECO:

.. code-block:: text

   eco_vt max round 1: 30 failing endpoints, 148 cells swapped
   eco_vt max round 2: 2 failing endpoints, 15 cells swapped
   eco_vt max round 3: 1 failing endpoints, 4 cells swapped
   eco_vt min round 1: 2 failing endpoints, 1 cells swapped
   eco_vt min round 2: 1 failing endpoints, 0 cells swapped
   final: 114 slew and 0 capacitance misses on extracted wires
   worst slack max 0.12
   worst slack min -0.94

The GDS and the views followed in 4 minutes.

Sign-off
--------

``signoff run signoff/sigx.toml -j 12 --record`` ran to the end in 70 minutes on the final database and GDS, with the pending list of commit cf1cf32:

.. code-block:: text

   SIGNOFF FAIL sigx (not signed off): 16 passed; failed: gatesim, equiv, rtl, crossings, power, lvs;
   open: routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Gatesim, equiv, rtl and power failed only because their pending rows had nothing left to excuse: the 12 bench runs pass on the synthesized and on the final netlist, the equivalence check passes on the final netlist (6 of 7 items, the seventh being the stale row), the rtl check proves all but 6 of 82,346 compare points, which rest on 20,000 random cycles, and the workload's power is 107.4 mW. Those rows are removed. The rest:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - run 12
     - run 7
   * - slack
     - setup +0.12 ps at SS; hold -12.1 ps (SS), -11.2 ps (TT), -9.8 ps (FF) on 2 to 5 endpoints, all from ``scan_in[21]`` to one SI pin in the RU map
     - setup -35.3 ps (158 endpoints), hold -9.6 ps (9)
   * - electrical
     - 114 slew misses at SS (worst 0.398 ns), 85 at FF (0.366 ns)
     - 4,773 at SS (worst 1.115 ns)
   * - clocks
     - 10 of 27,004 clock pins over 60 ps at TT, worst 72.5 ps
     - 34 of 26,611, worst 87.89 ps
   * - ir
     - 3.67% on VDD, 3.71% on VSS (estimate)
     - no figure
   * - crossings
     - the request synchronizer's first stage feeds a scan lockup
     - passed
   * - lvs
     - 136 shorts, 29 wires missing from the GDS
     - 2,454 shorts
   * - routing
     - 45 of 49 rule items, corner spacing on M3 (8,242) the most
     - 34 of 38
   * - drc
     - 13 of 15 deck items on 103 windows, V1 enclosure by M2 (26,011) the most
     - 14 of 17 on 126 windows

The workload sustains 2,313 decoded bits per 1,000 cycles and the soft-buffer read takes 4 cycles on the final netlist, as on the RTL (four seeds each in gatesim). Sign-off's hold figure is 11 ps worse than the final stage's session, which loaded both corners at once.

Causes
------

The slew misses at SS end long repeater nets that the global-route estimate passed: ``place46520/A`` (0.398 ns) ends a 154 um net from one BUFx3 to another, and the worst at FF are clock-gate SE pins of the soft-bit buffer on a net of 79 loads over 118 um. The crossing miss follows from the chains stitched by clock leaf after the tree: ``u_regs.u_req_sync.stage1`` was the last flop before a change of clock domain, so its output drives ``scan_lockup_order_13_110`` as well as its second stage. The IR drop is worst at the decision memory beside decoder 0 near the west edge and at a ``core_clk`` branch buffer, with ideal supplies at the 7 M9 pin shapes of each rail.

In the GDS, 29 wires of the database are missing. In the two places read, the router ends a wire with a 3 nm segment of zero extension after a via (net ``_005127_``, ``( 80940 * ) ( 80937 * 0 )`` on M2 in the DEF), and the stream-out leaves that segment out. The other 27 were not read.

Own checks on the final database
--------------------------------

.. code-block:: text

   summary: 26754 flops in 32 chains, 250 lockup latches, shortest 836, longest 837, balance 0.0012 (limit 0.10)
   MISS chain 8: lockup latch scan_lockup_order_8_46 is DLLx2_ASAP7_75t_R, not DLLx1_ASAP7_75t_L
   scan_shift: 32 of 32 chains shift as the report says
   SLVT share 4.33% (limit 28%)
   check_floorplan: 0 miss(es)
   check_macro_clocks: 12 macro clock pins, 0 on another clock or missing

The chain check misses three lockup latches (chains 8, 15 and 17) that repair resized to DLLx2 in RVT; they are still latches on the launching flop's clock, and the shift simulation passes through all 32 chains. The floorplan check stopped on its first routed database, since the database API has no wire shape list, and now reads routed wires through the wire decoder. With the signal layer limit lowered to M5 in a one-off copy, it reported 5,531 nets above M5, so the routed-layer rule works; the self-test has no case for it.

Not done
--------

No hold or slew repair was run on the routed wires, since both need the router again, and its continuation fails. The fixes for the next run are in the flow's placement, tree and grid stages instead.
