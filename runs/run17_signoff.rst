Run 17: early PPDU end from the ended PPDU's state
==================================================

Run 17 builds the RTL of commit 7b95625 from synthesis with the flow and constraints of run 16 (commit 5b88dbf for the flow). Against run 16 the RTL changes one thing: at an early PPDU end the soft-bit buffer takes the open PPDU's count state, block count and block class from its own queue state rather than from the header of the symbol that ends it. A PPDU counted in its header (HE SIG-B compression) then frees a partly filled user block and counts it in ``BLK_UNFINISHED``, and a candidate kept at the end keeps its own format's block length. The locked limits now plan 50,000 cells, so sign-off's size check misses. Every stage ran on 10 threads, the router and the final stage on 12, on the machine of run 16, from synthesis.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - stage
     - time
     - result
   * - synthesis
     - about 4 min
     - 107,066 cells (run 16: 107,060)
   * - floorplan
     - 3 s
     - 155.52 x 311.04 um, 16,199 um2 of cells and 7,865 um2 of macros, 51.89%
   * - global placement and stitch
     - 307 s
     - 32 chains
   * - placement
     - 172 s
     - setup -89.44 ps after electrical repair, +0.07 ps after setup repair
   * - clock tree and repair
     - 1,289 s
     - setup -52.08 ps; hold -36.6 ps on 8 ingress endpoints after three rounds of hold repair
   * - global route
     - 1,133 s
     - no overflow, 34.22% of the capacity used; three cells from the hold patch; setup +0.04 ps, hold +4.92 ps
   * - detailed route, iteration 0
     - 60.4 min
     - 55,384 violations in the router's count, peak 41.3 GB on 12 threads; cut there, no antenna violation
   * - final stage
     - 13.2 min
     - setup -37.47 ps and hold -4.34 ps on extracted wires, +0.03 ps and +2.97 ps after 488 threshold-voltage swaps; 23 slew pins on one net and 119 register clock pins over the stage's 57 ps target at TT left
   * - GDS and views
     - 1 min and 5 min
     - 9 views, each read back by its tool (``make views-check``)

The tree left 8 ingress endpoints at -36.6 ps of hold after three rounds of repair, and global route's repair left two at -38.1 ps. ``patch_hold`` took them to no miss with three delay cells on path inputs whose own setup slack was 318 to 389 ps.

Sign-off
--------

The whole ``signoff run --record`` took 43 minutes on 12 jobs, beside the views and the project's own checks, and ended FAIL: 22 checks pass, clocks and electrical fail, and size, routing, drc and lvs are open on the pending list.

.. list-table:: Sign-off on run 17 (``signoff run --record``, 12 jobs)
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - lock, design, bench, coverage, mutants
     - pass; 17 of 17 bench items, 99.27% of lines and 99.08% of branches, 27 of 30 and 18 of 20 mutants with the same survivors as run 16
   * - size
     - open, 1 of 2 items: 98,927 cells of logic and flip-flops against at most 75,000 (107,057 synthesized cells in all)
   * - structure, placement, macros, grid, crossings
     - pass; 121,524 placed cells, 9 of 9 crossing items
   * - equivalence, RTL match, gate-level bench
     - pass; 6 of 6, 7 of 7 and 24 of 24 items
   * - slack
     - pass, 36 of 36 items: setup +0.03 ps and hold +2.97 ps in func (hold at FF); in shift the worst setup is 1.87 ns at SS
   * - corners, parasitics
     - pass
   * - electrical
     - fail, 11 of 13 items: 23 pins of net ``net46563`` over 0.32 ns at FF in both modes, worst 0.3277 ns at ``_144218_/A``; none over at SS and no capacitance miss
   * - power and IR drop
     - pass; 108.2 mW on the workload, 2.18% (15.2 mV) on VDD and 1.94% (13.6 mV) on VSS, estimates on typical-only SRAM views
   * - sdc, constrained, exceptions, goals
     - pass; 140,155 timed endpoints, 25 exceptions
   * - clocks
     - fail, 17 of 22 items: clock slew at TT 98.7 ps on 85 of 26,991 register clock pins (limit 60 ps) in both modes; port skew of ``cap_clk`` 200.2, 154.1 and 127.0 ps against 62.5 ps at SS, TT and FF; ``core_clk`` port skew passes
   * - routing
     - open, 40 of 44 items fail: 31,958 violations in sign-off's count, 6,140 shorts, no open net of 120,731
   * - drc
     - open, 16 of 19 items fail: 1,148 errors on 103 of the die's 512 windows, M4 bends (M4.AUX.3) 282, M4 spacing (M4.S.2) 268, V4 spacing 222 and M4 spacing (M4.S.1) 216 the most; no database wire is missing from the GDS
   * - lvs
     - open: 2,253 shorts, among them VDD to VSS, and no open net

Slew on routed wires
--------------------

Both slew misses lie on nets that the cut route runs on M2 and M3. ``net46563``, driven by the placement buffer ``place46563`` (BUFx10, SLVT) that carries ``u_combine.read_pattern[0]`` to 92 loads within about 25 um, is routed over 92 um (43 um on M2, 45 um on M3) with 300 vias, about 8 kOhm in all, so its far pins see about 100 ps of wire delay and slews of 0.306 ns at SS and 0.328 ns at FF against 70 ps at the driver. The worst clock pin at TT, ``u_rumap.u_context.g_entry[28].high[29]``, is on the gated clock net of ``u_rumap.u_context.g_entry[28].u_high_gate``, whose buffer (BUFx12) drives 14 loads over 98 um of wire, 55 um of it on M3 and 12 um on M2. The final stage swapped the driver thresholds where that helped (2 drivers for slew, 25 for clock slew) and could do no more, since a faster threshold cannot shorten a wire. Run 16, on another placement and route of the same flow, had neither miss.

The port skew of ``cap_clk`` is at the trace port registers: ``u_trace.trace_credit_out[1]`` is clocked at 523 ps against a mean of 323 ps at SS. The port registers of ``core_clk`` pass the check on this tree.

Own checks on the final database: floorplan 0 misses, SLVT 4.28% of 121,524 cells, scan chains 32 of 835 to 837 flops with 234 lockup latches, scan shift 32 of 32, macro clocks 12 of 12, the withdrawn-shape check and the views check (9 views). With rows for the slew misses and run 17's port skew on the pending list, ``signoff run --only electrical,clocks`` on the same database reports both checks as open (33 minutes on 6 jobs).

Not done
--------

The route was not carried past iteration 0, no antenna repair ran, the clock trees were not rebuilt for the port skew, and the two slew misses were not repaired.
