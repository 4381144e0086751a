# sigx

sigx is the HE-SIG-B and EHT-SIG user-field extractor of a Wi-Fi 7 OFDMA protocol analyzer. It takes the soft bits of eight radio front ends over AXI4-Stream, adds the duplicate copies of each content channel, deinterleaves and depunctures them, decodes each encoding block with a bank of Viterbi decoders, checks each block's CRC, maps every user field to its resource unit, MU-MIMO position and station ID, and sends one 128-bit record per user field. A 528-bit trace bus passes through it with two register stages. It is one flat block on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![layout by unit](runs/layout_final.png)

Run 14's final database (155.52 x 311.04 um, run 12's netlist with the flow of commit c1b77a9 from placement and the final stage of commit c032890), cells coloured by unit with darker shades for denser bins: soft-bit buffer orange, decoders green, teal and olive (0, 1, 2), combiner red, RU map pink, retire brown, records lilac, registers slate, trace cyan, parser yellow, ingress crimson. Macros are solid: soft-bit buffer banks blue, decision memories green, record queue purple; M8 and M9 power straps grey. A cell without a unit in its name takes the unit of the cells it drives (`scripts/units.py`). Run 15's final database, the same die with run 12's placement and the route carried one repair step further, is [runs/layout_run15.png](runs/layout_run15.png) (`scripts/layout_picture.py`). Run 12 at global route is [runs/layout_grt.png](runs/layout_grt.png), run 7's routed layout [runs/layout_route.png](runs/layout_route.png) and run 4's placed layout [runs/layout_place.png](runs/layout_place.png).

The specification is in [doc/](doc/specification.rst), with the port-level interface in [doc/interface.rst](doc/interface.rst).

## Status

Not signed off. Two routed databases stand, and neither passes. Run 15, the newest, carried run 12's route (cut after the router's iteration 3) one repair step further with `make route-steps`, which now first destroys the wires of the nets that reach a pin away from its access points, the cause of the DRT-1231 stops of every earlier continuation. Its whole `signoff run --record` ([runs/run15_signoff.rst](runs/run15_signoff.rst)) counts 1,664 routing violations with 504 shorts and no open net, 47 deck errors in 7 of 10 items and 184 LVS shorts, against 32,566, 18 of 21 items and 2,181 in run 14. Run 15 keeps run 12's placement, grid and scan order, so it misses slew at SS (77 pins), hold at one scan input (-4.6 ps at FF), static IR drop (3.67% and 3.71%) and the request synchronizer's order, each of which runs 13 and 14 fixed on a new placement, and clock slew at TT on one pin (70.98 ps) of a leaf net that run 12's router drew around a detour. Run 14 is the database whose timing, slew, IR drop and crossings pass, on a route cut after iteration 0 ([runs/run14_signoff.rst](runs/run14_signoff.rst)); [runs/signoff.csv](runs/signoff.csv) holds its record. The final stage of commit 72abdbb also swaps leaf clock drivers one flavor faster at the typical corner: on run 14's route it takes the two clock pins at TT from 60.663 to 59.401 ps, and `signoff run --only clocks,slack` on that database passes clock slew in both modes and all 36 slack items (setup +0.95 ps, hold +5.11 ps), so the clock slew row is removed from the pending list. Also passing on both: bench, coverage, mutants, power, parasitics, corners, macros, grid, sdc, exceptions and the own checks; gatesim, equivalence and size pass on run 14 and, run again with `--only`, on run 15. Open are routing, drc and lvs, and the size against the requirements' estimate, each in [signoff/pending](signoff/pending).

Run 14 took run 12's synthesized netlist and floorplan (commit efbe80d) through placement with repeaters at most 100 um apart (commit c1b77a9), which cut the nets spanning more than 120 um from 435 to 23, and the flow of that commit to the route. Its final stage keeps the router's patches: the routed wires are written before the extraction, which rewrites them without patches, and the ECO's masters are applied to that copy (`flow/final_write.tcl`). On run 13's route that took M2 and M3 corner spacing in the deck from 427 and 2,073 to 3 and 6 and left no database wire missing from the GDS ([runs/gds_wires.rst](runs/gds_wires.rst)). The threshold-voltage ECO now ends with a setup round in which flops may change flavor too, and repairs hold up to 5 ps. Run 13's figures come from run 12's netlist with the flow of commit 7f75c30 ([runs/run13_signoff.rst](runs/run13_signoff.rst)), run 12's from commit ce7428a's flow on a route cut after four iterations ([runs/run12_signoff.rst](runs/run12_signoff.rst)).

The combiner, the decoders and the soft-bit buffer have been reworked at the causes of their size. The combiner's copy-sum ring moves only on insert behind a clock gate per row, with a read window beside it (15,914 to 9,877 cells). Each decoder keeps halved path metrics in 10 bits, compares beside its candidate adders and shifts its row register (about 13,100 to 10,700). The buffer reads its tables through one-hot and-or trees instead of indexed shifters (43,487 to 40,466). The specification now derives each unit's cell budget from its state and ports, and the combiner and decoder changes were reviewed again from the requirements and the changed plan ([doc/design_review.rst](doc/design_review.rst)). Flat synthesis gives 106,975 cells, against 116,232 in run 9 ([runs/cell_counts.txt](runs/cell_counts.txt), run 12). That is still twice the requirements' estimate of about 50,000.

After the tree, the chains are now stitched again by clock leaf, so that a scan input is fed from its own leaf ([runs/leaf_order.rst](runs/leaf_order.rst)). Run 11 took hold repair after the tree from run 9's 7,906 delay cells in 63 minutes to one round of under 4 minutes, and its wire and lockup faults were fixed for run 12. Run 12, the current RTL, reached setup at -4.5 ps and hold at +8.6 ps after the tree with one round of hold repair, and global routing in 12 minutes with no overflow, setup at -0.67 ps (TNS -0.94 ps), hold at +10.0 ps and no slew or capacitance miss on the estimate. Its router was started again from the global-route database on 12 threads, with jemalloc in place of glibc's allocator, which kept the peak at 41.5 GB with no swap. Iterations 0 to 3 took 58, 91, 96 and 77 minutes and left 55,951, 10,834, 8,586 and 2,486 violations, most of them spacing and end-of-line keep-out on M2 to M4 ([runs/reworked_units.rst](runs/reworked_units.rst)). A continuation from that database stopped in the router after 15 minutes (DRT-1231), so the cut route was taken on to the final stage (`make route-cut`), the GDS, the views and a whole `signoff run`, which took 70 minutes on 12 jobs.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, `workload` | at least 1,700 steps per 1,000 cycles | 2,313 | bench on RTL, commit ba1f1b5 (CI run) |
| soft-buffer read latency, `latency` | at most 4 cycles | 4 | bench on RTL, commit ba1f1b5 (CI run) |
| bench runs | all pass | 12 of 12 | `make test` in a CI run on a clean clone, commit ba1f1b5 |
| sustained rate and read latency on the final netlist | as on RTL | 2,313 and 4 (four seeds each) | run 14, `signoff run` (gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | `make test`, commit ba1f1b5 |
| line and branch coverage | 90% each | 99.3% of lines, 99.0% of branches | `make test`, commit ba1f1b5 |
| synthesized cells | at most 150,000 (1.5 x the limits' 100,000); the requirements plan about 50,000 | 106,980 (116,230 in run 9, 172,585 in run 4) | run 12, `signoff run --only size` |
| placed cells | about 50,000 | 107,777, of which 291 ties | run 12, `make cell-counts` |
| utilization at floorplan | 52% | 51.87% | run 12 |
| outline | twice as tall as wide | 155.52 x 311.04 um, from the synthesized area | run 12 |
| core setup slack at placement, slow corner | at least -50 ps | -42.0 ps after electrical repair, +1.33 ps after setup repair | run 12 |
| SLVT share | at most 28% of cells | 4.5% after placement (run 12), 4.30% on the final database (run 14) | runs 12 and 14, `make cell-counts`, `scripts/check_slvt.py` |
| scan chains | 32, balanced within 10% | 32 of 836 or 837 flops (0.1%), 250 lockup latches, both ends within 20 um of the south edge | run 12's tree, `scripts/scan_chains.py` |
| scan shift through every chain | all 32 | 32 of 32 on run 14's final netlist | run 14, `scripts/scan_shift.py` |
| own checks on the final database | no miss | floorplan 0, SLVT 4.30%, macro clocks 12 of 12, chains 0 (32 of 835 to 837 flops, 248 lockup latches), views all pass | run 14, `scripts/check_floorplan.py`, `check_slvt.py`, `check_macro_clocks.py`, `scan_chains.py`, `make views-check` |
| no unknown control output after reset | none | none | `scripts/xcheck.py` on RTL, commit ae27414 (CI) |
| setup and hold after the clock tree | not negative | setup -8.38 ps (TNS -13.5 ps), hold +9.63 ps, after one round of hold repair; run 13: -6.16 ps and +9.49 ps | run 14 |
| global-route overflow | none | 0 on every layer, 33.9% of the capacity used | runs 13 and 14 |
| setup and hold at global route | not negative | setup -1.50 ps (one endpoint), hold +10.01 ps, no slew or capacitance miss on the placement estimate (run 13: -1.42 ps and +10.01 ps) | run 14 |
| detailed routing | no DRC violation | run 15: run 12's route (2,486 after iteration 3) read as 8,221 by the continuation's check step and 2,945 after one repair step (139.6 minutes on 14 threads, peak 42.7 GB); sign-off finds 1,664 violations with 504 shorts and no open net (33 of 37 routing items failing), 47 deck errors (7 of 10 items) and 184 LVS shorts. Run 14: 56,689 after iteration 0, cut there; 32,566 in sign-off, 2,181 LVS shorts | runs 15 and 14, `signoff run` |
| setup and hold on extracted wires | not negative | run 15: setup +1.44 ps, hold -4.6 ps at FF on one scan input (`scan_in[21]`). Run 14: setup +0.95 ps at SS, hold +5.11 ps, with the final stage of commit 1d99030 (`signoff run --only slack`); the record run, with the SDC read before extraction in the final stage: hold -2.94 ps at FF on `ing_tdata[10]` (run 13: setup +0.8 ps, hold +0.3 ps) | runs 15 and 14 |
| gate-level bench on the final netlist | all pass | 12 of 12, and 12 of 12 on the synthesized netlist (24 items) | run 14, `signoff run` |
| gate-level bench on the clock-tree netlist | all pass | 24 of 24 (12 runs on each netlist) | run 12, `signoff run --only rtl,equiv,gatesim` on `4_1_cts.odb` |
| equivalence and RTL match | pass | pass on run 14's final netlist: 701 of 701 outputs and 26,797 of 26,797 registers' next states proved equal to the synthesized netlist | run 14, `signoff run` |
| macro clock pins on their own clock's tree | 12 of 12 | 5 of 12 (run 7), 12 of 12 (runs 8 to 14) | `make check-macro-clocks` |
| power and IR drop on the workload | IR drop at most 3% a rail | 108.3 mW; IR drop passes, 2.18% (15.2 mV) on the worse rail with 14 M9 pin shapes a rail (run 12: 3.67% and 3.71%); estimates, typical-only SRAM views | run 14, `signoff run` |
| slew at SS | at most 0.32 ns | none over at SS or FF, with repeaters at most 100 um apart (run 13: 3 pins over, worst 0.396 ns; run 12: 114; run 7: 4,773) | run 14, `signoff run` |
| clock slew at TT | at most 60 ps | none over on run 14's route with the final stage of commit 72abdbb (worst 59.401 ps in the stage); its record run, before that stage: 2 of 27,002 at 60.663 ps; run 15: 1 of 27,004 at 70.979 ps (run 13: none over; run 12: 10, worst 72.5 ps) | run 14, `signoff run --only clocks,slack`; run 15, `signoff run` |
| setup after the threshold-voltage ECO | not negative | +0.95 ps from -34.53 ps with 307 swaps (clock drivers included), hold +5.11 ps, in the final stage's timing and in sign-off's; run 15: +1.44 ps from -26.37 ps, hold -3.53 ps, 223 swaps | runs 14 and 15, `flow/final.tcl` of commit 72abdbb |
| synchronizers and crossings | sign-off's rules | pass: each synchronizer's first stage drives only its second stage, which follows it in the chain (run 12: one fed a scan lockup) | runs 13 and 14, `signoff run` |
| signal layers | M1 to M7 | M2 to M7 set for routing estimates | runs 4 to 14 |

Bench figures come from the commit that carries this README unless a row names another. Run 7 is commit 6c5a0ca (its final stage 2009d64 and the commit after it; its whole sign-off run with the configuration of 7cafbed), run 9 commit 1ad9958, run 11 commit 56627e0, and run 12 commit efbe80d to placement and commit 10759e4 from the tree on, with its second routing attempt from commit 1400c67, and its final stage, GDS, views and whole `signoff run` from commit cf1cf32's flow and configuration with `make route-cut` on the route cut after iteration 3 ([runs/runs.rst](runs/runs.rst)). Run 13 is run 12's netlist and floorplan (commit efbe80d) with the flow of commit 7f75c30 from the power grid to the route and the final stage of commit 6623363, its route cut after iteration 0 (`ROUTE_CUT_FROM` on the router's snapshot), and its whole `signoff run --record` with the configuration and pending list of commit 5d4c744. Run 14 is run 12's netlist and floorplan with the flow of commit c1b77a9 from placement to the route, its route cut after iteration 0, the final stage of commit c032890 for its whole `signoff run --record` (pending list of commit c6a3b93), and the final stage of commit 1d99030 for the database after it, judged by `signoff run --only slack`. Run 15 is run 12's route continued by `make route-steps` of commit ba25923, with the final stage of commit 72abdbb and its whole `signoff run --record` with the configuration and pending list of that commit. The final stage of commit 72abdbb on run 14's route (307 swaps) was judged by `signoff run --only clocks,slack`. The decoder count is 3 (nine SRAMs): no decoder count brings the design near 50,000 cells, and the combiner, not the decoders, sets the sustained rate.

### RTL freeze

The RTL was frozen at commit 6603e9f, and is open again for the size, the route that does not fit this machine and the missing EHT multiple-RU codes. Until it is frozen again, `flow/floorplan.tcl` derives the outline from each synthesized netlist: 52% utilization with the height twice the width. Run 12 measured 16,188 um2 of synthesized cells and 7,865 um2 of macros, which gives a die of 155.52 x 311.04 um.

### Closed

Specification and review table, reference model and case generator, full RTL, self-checking testbench with twelve runs, coverage in CI, constraints for both modes and the flow's own SDC, the kit script, and the flow through placement with its CI gate and floorplan check (the trial-netlist milestone). Scan stitching with lockup latches, the scan shift simulation and chain check, the SLVT and unknown-state checks, the clock tree with the macro clock pins on the register tree, the SDC read again after the tree, repair at both corners, and the clock report (`make clock-report`). Hold repair in rounds with the HB delay cells (run 6). Every stage to a final database and GDS, the hand-off views, the own checks on the final database and a whole `signoff run` that ran to the end (run 7), with each miss listed (the first full pass). The macro clock check with its self-test in CI. Flat synthesis within sign-off's size check, with cell counts and the layout picture by unit (`make cell-counts`, `scripts/layout_picture.py`). The EHT multiple-RU codes in the RU map, except 2x996+484, with cases for the large MRUs. Every register read by AHB in the first cycle after each reset ends. The withdrawn-shape check with its self-test in CI, and the macro places of the rebank note written from the database (`make macro-table`). The cell budgets of the combiner, decoders, RU map and soft-bit buffer, with the combiner and decoder reworks and their reviews. The chains stitched again by clock leaf after the tree. The hand-off views with the SDC of both modes, each read back by the tool that uses it (`make views-check`, with a self-test on broken copies; all pass on run 14's views), and integration notes with pins, grid, resets, chains and views. Slew on extracted wires, static IR drop, the crossings and a GDS that holds every database wire, with the router's patches kept in the final database (run 14). Clock slew at TT, repaired on the routed database by the final stage (run 14's route, `signoff run --only clocks,slack`). A route carried across runs by `make route-steps`, with the nets that reach a pin away from its access points cleared first (run 15).

### Open

Each is listed in [signoff/pending](signoff/pending) or below.

- Run 15's whole `signoff run --record` fails in slack (one scan input), electrical (77 slew pins at SS), IR drop, crossings and clock slew, all carried from run 12's placement, grid and scan order, and stays open in routing, drc and lvs ([runs/run15_signoff.rst](runs/run15_signoff.rst)). Size, equivalence and gatesim ended in errors in that run, since its build folder lacked the synthesized netlist, and were run again with `--only`. Run 14's record verdict is FAIL because of a port hold that the final stage of commit 1d99030 clears (hold +5.11 ps in `signoff run --only slack` on the same route) and the two clock pins at TT, which the final stage of commit 72abdbb clears (`signoff run --only clocks,slack`).
- Route continuation. `make route-steps` (`flow/route_steps.tcl`) continues a cut route in the router's single-step mode from the stored access points, with one check pass over every tile and then repair steps, and writes its route only at the end, so `DRT_MINUTES` stops it before a step that would overrun its budget. Every earlier continuation on the design stopped in the router with DRT-1231 (run 12's `make route-more` after 15 minutes, two `route-steps` runs from run 14's iteration 0). The router raises it in a tile where a net's wire ends on one of its pins while none of that pin's access points lies in the tile, so `flow/off_access.py` now destroys, before the check pass, the wires of every net that reaches a pin away from all its access points: it listed all 13 pins of those stops, 98 nets on run 12's route and none on a clean route of the platform's gcd. Run 15 then got through the check pass (45.9 minutes, 8,221 violations) and one repair step (92.6 minutes, 2,945) without the error ([runs/route_steps.rst](runs/route_steps.rst)). Block pins are not covered by the test.
- Detailed routing has not converged on any run. The router's first iteration took about 90 minutes and 42 to 48 GB on runs 7 to 9, 58 to 64 minutes and 41 to 46 GB on run 12, and left 28,000 to 56,000 violations, mostly end-of-line keep-out, spacing and shorts on M2 and M3. On run 12 the count fell to 8,586 after iteration 2 and 2,486 after iteration 3. Each of the first three iterations takes one to one and a half hours at this size. Run 14's iteration 0 took 72.6 minutes and 41.0 GB on 12 threads and left 56,689, and its iteration 1 was stopped at about 45% after 50 minutes. A continuation now carries a route across runs, but each run spends about 46 minutes checking before its first repair, and a repair step over about 8,000 violations took 93 minutes. No antenna repair was run on a routed database; run 15's route has no antenna violation.
- The design is about twice its planned size: 106,975 synthesized cells against about 50,000. The derived budgets put the soft-bit buffer at about 33,000 cells (40,466), the RU map at about 12,100 (12,009), each decoder at about 11,560 (about 10,700) and the combiner at about 9,100 (9,877), since 64 queue states, 64 RU map contexts and the soft-bit store are kept in flip-flops. Moving the buffer's per-queue PPDU fields to one copy per radio is not exact, since nothing orders one radio's PPDUs across its content channels. The locked limits plan 100,000 cells where the requirements plan about 50,000, so sign-off's size check passes while the requirements' estimate is missed.
- The combiner sets the sustained rate (2,311 steps per 1,000 cycles at MCS 3, 36% above the requirement). At the real rate, EHT-SIG MCS 15 is its worst case: the `paced` run now offers eight radios of it at their arrival times and the backlog stays at 0, but the combiner's own busy share there has not been measured (the design review's count is about 3,904 of every 4,000 cycles).
- Hold on the routed wires passes on run 14's route with the final stage of commit 1d99030 (+5.11 ps), which reads the SDC on the extracted wires and repairs hold up to 5 ps. The port budgets follow the mean clock arrival when the SDC is read, and read before the extraction they gave `ing_tdata[10]` a reference pin 11.6 ps later at FF than sign-off's, so the stage read that path's hold 8.6 ps better. With both corners loaded, the fast corner's reference still moves by 1.2 ps. The scan inputs keep 25 ps more hold in the flow's constraints. No hold repair has been run on routed wires beyond the threshold-voltage swaps.
- The decision memories' write clocks hang from the nearest net of their own tree, since their write-data registers sit behind another clock gate; in run 12 their write data missed hold by up to 64.8 ps on 316 pins before repair, and one round of hold repair cleared it. A trial that hung them from the root of that tree instead (on run 12's placement, outside the build folder) gave 186 misses of up to 36.4 ps, but setup after the tree of -10.6 ps on the ingress port paths against -4.5 ps, so the routed run keeps run 12's rule.
- The trace bus's first register stage is not along the north edge, as the specification's floorplan places it. In run 12 the placer put its 512 data flops at y = 2 to 87 um, beside the second stage near the south edge. That leaves the long run on the input ports' nets from the north edge, whose global-route guides lie mostly on M5 (85,205 um) and partly on M7 (38,160 um) and M3 (17,004 um). The stage-to-stage nets are short (about 19 um each). This is why M7 was only 9% used at global route. Timing passes at global route, but the M5 run crosses the macro field that the specification keeps for the decoders and buffer reads. `flow/trace_place.tcl` (`TRACE_PLACE=1`) places both stages under their pins along the edges before global placement. In trials on run 12's netlist the stage-to-stage path kept 770.7 ps of slack at placement, but the `core_clk` tree over the moved placement missed hold at the ingress ports by 23 to 42 ps after repair (24.2 ps at global route), so the flow leaves it off ([runs/trace_placement.rst](runs/trace_placement.rst)). The layers of the input nets come from `scripts/trace_layers.tcl` on run 12's global-route database.
- Clock slew at TT passes on run 14's route with the final stage of commit 72abdbb, which loads the typical corner and swaps the driver of each clock net with a register clock pin over 57 ps one flavor faster (`eco_clock_slew`). It took the leaf net of `u_rumap.u_context.g_entry[57].high[47]` from 60.663 to 59.401 ps with an SLVT BUFx12, in the stage's timing and in `signoff run --only clocks,slack`; the whole sign-off was not run on that database. On run 15 one pin stays over, `u_combine.pair_last` at 70.979 ps, on a leaf net that run 12's router drew 119 um long over a 25 um pin box and whose driver is SLVT already. No other clock repair runs on the routed database.
- Slew on the routed wires passes at SS and FF in run 14, with placement repair keeping repeaters at most 100 um apart (983 more repeaters). Run 13 had 3 pins over at SS at the end of 154 um nets between repeaters, whose slew the flow's wire estimate reads at about half of the extracted figure.
- Static IR drop passes in runs 13 and 14: 2.17% on VDD and 1.94% on VSS in run 13, 2.18% on the worse rail in run 14 (estimates, typical-only SRAM views), with M8 and M9 at 10.8 um (14 pin shapes a rail) and a via to the VSS rail under each macro, where run 12's grid gave 3.67% and 3.71% ([runs/ir_drop.rst](runs/ir_drop.rst)).
- The crossings pass in runs 13 and 14, with each synchronizer's first stage stitched right before its second stage (`flow/scan_order.tcl`, 3 pairs). In run 12 the request synchronizer's first stage fed a scan lockup latch besides its second stage.
- The GDS holds every wire of the database in run 14. Run 13's missed 59: the final stage wrote its database after the extraction, which rewrites every wire without the router's 252,222 patch rectangles, and the stream-out joined 3 nm end steps of the rewritten wires to their paths with zero extension. The final database is now written from the routed wires, and `flow/wire_ends.tcl` gives such an end the extension its metal already reaches, which on the router's own wires changed nothing ([runs/gds_wires.rst](runs/gds_wires.rst)).
- The clock gates' enable pins hold many of the worst setup paths before repair (the soft-bit buffer's slot-list gates in runs 11 and 12).
- EHT 2x996+484-tone MRU codes (256 to 303) are not resolved, since one subfield does not say which three 80 MHz subblocks the MRU spans: a content channel that uses one is reported as a lost common field. The other MRU codes are resolved from a public decoder's table, which gives a draft's layout; the published table was not checked (doc/formats.rst, EHT subfields).
- Three mutants survive over all modules and two in control (27 of 30 and 18 of 20 caught, `make test` on commits ae27414 and ba1f1b5). `request_select[2]` stuck at 0 in the buffer's count logic, which came with the buffer rework, is now caught by the `latency` run, with cases on every content channel of two radios. The survivors change nothing that a port or register can see: the reset of `cfg_crc_records` (reloaded before `ing_tready` rises), the high record-queue macro's chip enable stuck at 1 (the slot it writes is overwritten before any read), `chosen_valid` stuck at 1 ahead of `pick_select` (read only with `pick_valid`), and two in the block-length logic of common blocks (`refresh_length` and `after_padding`, which no input reaches). Sign-off proved equivalent the case match of code 35 stuck at 1 in the MRU table (`sigx_rumap_mru`). Applied by hand to a copy of the RTL (code 35's item made to match every code that reaches it, so that the codes after it take its RUs), that mutant fails the `formats` run with 132 errors in `ru_size` and `ru_index` while the other runs pass, so the bench catches it and the verdict does not follow from the RTL. The proof itself was not examined.
- The bench runs take about 28 s together on a quiet machine (best of two, one at a time), against 31 s for commit b58a7bb measured the same way. The MCS 15, soft-bit extreme and latency segments added about 5 s, and sign-off counted 41.7 s in the CI run of commit ae27414 and 38.6 s in that of commit ba1f1b5, each with the router on the other cores, against the 40 s that keeps gatesim and mutants quick. `cap_clk` runs only in `workload`, `reset_core`, `reset_fabric` and `registers`, so the other runs no longer check the trace bus.
- An HE 20 MHz PPDU at MCS 0 with one user over two symbols, with a pause of 40 to 41 or 45 to 47 cycles between them, gives a first record 92 to 94 cycles after the last beat, where the latency table gives 91. The user count then comes back to the soft-bit buffer while the last symbol arrives. The interface states this as a rule (Latency) with up to 3 cycles more, and the `latency` run checks it. Whether the buffer should instead keep the table in this case is open.
- The combiner's lanes above `cb_count` are forced by `make lanes`, a check of its own outside the bench, since the bench may not reach inside the design.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/sigx.sv` |
| `tb/` | the testbench `sigx_tb` and simulation models of the three macros and the clock-gate cell |
| `model/` | the reference model and the case generator |
| `tests/cases/` | stimulus and expected results of every bench run, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | kit script, synthesis settings and the Tcl stages after synthesis |
| `scripts/` | floorplan check, cell counts, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, formats, review table, integration notes |
| `runs/` | run records and the runs table |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

```
make test          # cases reproduce, then signoff: lock, design, bench, coverage, mutants
make ci-flow       # kit, synthesis, floorplan, power grid, scan swap, global placement, scan stitch, flow gate
make place         # placement with setup repair and SLVT recovery
make cts           # clock trees, then repair at both corners on the built trees
make route final gds   # global and detailed routing, fill, final database, stream-out
DRT_ITERATIONS=0 ANTENNA_ROUNDS=0 make route   # a first pass: the router's first iteration only
DRT_ITERATIONS=2 ANTENNA_ROUNDS=0 make route; make route-more   # the route in two runs, with a database between them
make route-cut     # a cut route (build/flow/5_2_route_drt.odb) as the routed database, with no more iterations
DRT_FROM=build/flow/drt_iter0.odb DRT_STEPS=4 DRT_MINUTES=150 make route-steps   # a cut route carried on in the router's single-step mode, nets off their access points cleared first, within a time budget
make wire-ends     # the final stage's wire-end step alone, on a final database written without it
ROUTE_CUT_FROM=build/flow/drt_iter0.odb make route-cut   # the snapshot of a route stopped after iteration 0 (run 13)
make views         # hand-off views: GDS, LEF abstract, netlist, SDC, Liberty and SPEF at each corner
make views-check   # each view read back by the tool that uses it
make signoff       # every stage, the views, the whole signoff run and the project's own checks
make cell-counts   # cells per unit after synthesis and placement
make clock-report  # insertion delay and skew at the port registers and macros (CLOCK_DB=...)
make check-macro-clocks   # each macro clock pin on the tree of its placed net (MACRO_CLOCK_DB=...)
make scan-chains scan-shift check-slvt xcheck lanes   # own checks (SCAN_DB=..., SCAN_NETLIST=...)
make cases         # regenerate tests/cases from the model
```

Detailed routing needs about 42 GB of memory on 12 threads (with jemalloc, which the route stage takes where the machine has it); on a smaller machine, add swap before `make route`. The test command is `make test`. CI (`.ci/run`) runs it on every landing, then the flow through global placement and scan stitching, `signoff run --early` on the stitched database, the floorplan check with its self-test on a broken copy, the unknown-state check with its self-test, the undefined-lane check (`make lanes`, the `formats` run with random values in the combiner's lanes at and above `cb_count`) with its self-test, the scan scripts on a small hand-written case with their self-tests, the SLVT check's self-test and the macro clock check's self-test. A run on a clean clone of commit ba1f1b5 passed its 15 steps in 40 minutes on 3 cores, with the router on the other 12.
