Run 16: current RTL from synthesis
==================================

Run 16 builds the RTL and constraints of commit e214d1d from synthesis with the flow of commit 5b88dbf. Against run 12's netlist the RTL changes two things: ingress forwards a drop item for a valid header that carries ``ing_tlast``, so the combiner discards an open copy sum, and the soft-bit buffer keeps a partly filled user block at an early PPDU end as a candidate that its own PPDU's count decides. The shift-mode SDC no longer holds ``scan_en`` by case analysis, so sign-off times its tree to the SE pins and the clock gates' test enables against the 3.0 ns budget. Every stage ran on 8 threads, the router on 12, on a machine that was new for this run, so no database of an earlier run was reused.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - stage
     - time
     - result
   * - synthesis
     - about 5 min
     - 107,060 cells (run 12: 106,975)
   * - floorplan
     - 3 s
     - 155.52 x 311.04 um, 16,186 um2 of cells and 7,865 um2 of macros, 51.86%
   * - global placement and stitch
     - 428 s
     - 32 chains
   * - placement
     - 188 s
     - setup -67.35 ps after electrical repair, +1.53 ps after setup repair
   * - clock tree and repair
     - 1,400 s
     - setup -13.16 ps; hold -33.1 ps on two endpoints after two rounds of hold repair (``ing_tuser`` and ``ing_tlast`` to ingress state flops)
   * - global route
     - 1,045 s
     - no overflow, 33.82% of the capacity used; setup +0.08 ps, hold +10.02 ps
   * - detailed route, iteration 0
     - 73.8 min
     - 56,216 violations in the router's count, peak 41.1 GB on 12 threads; cut there from the router's snapshot (``ROUTE_CUT_FROM``), no antenna violation
   * - final stage
     - 14.5 min
     - setup -44.90 ps and hold +0.53 ps on extracted wires, +0.23 ps and +5.48 ps after 394 threshold-voltage swaps; no slew, capacitance or TT clock slew miss
   * - GDS and views
     - 1 min and 7 min
     - 9 views, each read back by its tool (``make views-check``)

Hold at the ingress ports
-------------------------

After the tree, hold repair left ``ing_tuser`` to ``u_ingress.state[0]`` at -33.2 ps and ``ing_tlast`` to ``u_ingress.replay_forward`` at -10.7 ps (FF). The state flop's clock arrives 80 ps after the mean arrival that the port budget counts from, and its setup path from ``ing_tdata`` through the header check keeps 0.7 ps at SS. Both paths end in the same three cells (``AO21``, ``AO22``, ``AND2``), so a delay cell on the endpoint or on the shared cells would fail setup, and two rounds of repair at global route left -22.5 ps. ``patch_hold`` (``flow/hold_repair.tcl``) now puts an HB4 cell on the path's input nearest the endpoint whose own setup slack takes the delay with 30 ps to spare, one miss at a time.

::

   hold_profile at global route, after hold repair: 1 of 81957 endpoints miss hold: D 1 (-22.5)
   patch_hold: delay cell before _146886_/A1 (setup slack 393.6 ps), hold -33.1 ps before
   patch_hold: delay cell before _146886_/B (setup slack 338.6 ps), hold -16.4 ps before
   patch_hold: delay cell before _146889_/B1 (setup slack 160.3 ps), hold -0.3 ps before
   hold_profile at global route, after the hold patch: 0 of 81957 endpoints miss hold:

The patch judges on the placement estimate. The stage's closing report on global-route wires reads hold +10.02 ps and setup +0.08 ps. The first try made the cells outside the router's incremental session, and detailed placement then stopped the stage with signal 11 in the router's dirty-net callback, so the patch now runs inside the session.

Sign-off
--------

The whole ``signoff run --record`` took 51 minutes on 12 jobs and ended FAIL: 23 checks pass, crossings and clocks fail, and routing, drc and lvs are open on the pending list.

.. list-table:: Sign-off on run 16 (``signoff run --record``, 12 jobs)
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - lock, design, bench, coverage, mutants
     - pass; 17 of 17 bench items, 99.27% of lines and 99.08% of branches, 27 of 30 and 18 of 20 mutants
   * - size, structure, placement, macros, grid
     - pass; 107,051 synthesized cells, 120,843 placed, 262 listed latches
   * - equivalence, RTL match, gate-level bench
     - pass; 6 of 6, 7 of 7 and 24 of 24 items
   * - slack
     - pass, 36 of 36 items: setup +0.23 ps and hold +5.48 ps in func (hold at FF); in shift the worst setup is 1.75 ns and the worst path from ``scan_en`` keeps 2.55 ns at SS
   * - corners, parasitics, electrical
     - pass; no slew or capacitance miss at SS or FF
   * - power and IR drop
     - pass; 107.8 mW on the workload, 2.18% (15.2 mV) on VDD and 1.94% (13.6 mV) on VSS, estimates on typical-only SRAM views
   * - sdc, constrained, exceptions
     - pass; 140,196 timed endpoints, 25 exceptions
   * - crossings
     - fail, 8 of 9 items: ``core_rst_n`` into ``u_reset_sync.stage1`` is unlisted in shift mode
   * - clocks
     - fail, 18 of 22 items: port skew of ``core_clk`` 54.3 ps against 50 ps at SS, of ``cap_clk`` 128.9, 99.5 and 82.1 ps against 62.5 ps at SS, TT and FF; clock slew at TT passes (worst 56.6 ps)
   * - routing
     - open, 40 of 44 items fail: 32,876 violations in sign-off's count, 6,272 shorts, no open net of 119,996
   * - drc
     - open, 17 of 20 items fail: 1,212 errors on 103 of the die's 512 windows, M4 horizontal spacing 318, M4 bends 292, V4 spacing 215 and M4 vertical spacing 202 the most; no database wire is missing from the GDS
   * - lvs
     - open: 2,284 shorts, among them VDD to VSS, and no open net

The crossing is the reset synchronizer's first stage, which samples ``core_rst_n`` on its functional input. With ``scan_en`` held at 1 by case analysis the shift SDC hid that input, and timing ``scan_en`` in shift brings it back. The shift SDC already bounds the path with ``set_max_delay``, so the crossing entry now names both modes (``signoff/sigx.toml``). ``signoff run --only crossings,clocks`` on the same database then passes crossings, 9 of 9 items.

The port skew is new in this run. Runs 13 and 14 passed clocks on run 12's placement, while run 16's trees are built over a new placement. The latest port register of ``cap_clk`` is ``u_trace.trace_credit_out[4]`` (442 ps against a mean of 313 ps at SS), and of ``core_clk`` ``u_ingress.ib_data[46]`` (525 ps against 471 ps). The tree was not rebuilt in this run, and the items stay on the pending list.

Own checks on the final database: floorplan 0 misses, SLVT 4.43% of 120,843 cells, scan chains 32 of 834 to 838 flops with 262 lockup latches, scan shift 32 of 32, macro clocks 12 of 12, the withdrawn-shape check and the views check (9 views). The unknown-state and lane checks ran on the RTL in CI.

Not done
--------

The route was not carried past iteration 0, no antenna repair ran, and the clock trees were not rebuilt for the port skew.
