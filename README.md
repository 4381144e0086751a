# sigx

sigx is the HE-SIG-B and EHT-SIG user-field extractor of a Wi-Fi 7 OFDMA protocol analyzer. It takes the soft bits of eight radio front ends over AXI4-Stream, adds the duplicate copies of each content channel, deinterleaves and depunctures them, decodes each encoding block with a bank of Viterbi decoders, checks each block's CRC, maps every user field to its resource unit, MU-MIMO position and station ID, and sends one 128-bit record per user field. A 528-bit trace bus passes through it with two register stages. It is one flat block on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![layout by unit](runs/layout_final.png)

Run 12's final database (155.52 x 311.04 um, commit 10759e4 from the tree on), cells coloured by unit with darker shades for denser bins: soft-bit buffer orange, decoders green, teal and olive (0, 1, 2), combiner red, RU map pink, retire brown, records lilac, registers slate, trace cyan, parser yellow, ingress crimson. Macros are solid: soft-bit buffer banks blue, decision memories green, record queue purple; M8 and M9 power straps grey. A cell without a unit in its name takes the unit of the cells it drives (`scripts/units.py`). Run 12 at global route is [runs/layout_grt.png](runs/layout_grt.png), run 7's routed layout [runs/layout_route.png](runs/layout_route.png) and run 4's placed layout [runs/layout_place.png](runs/layout_place.png).

The specification is in [doc/](doc/specification.rst), with the port-level interface in [doc/interface.rst](doc/interface.rst).

## Status

Not signed off. Run 12, the current RTL, has a final database, GDS, views and a whole `signoff run` (commit cf1cf32's configuration, figures in [runs/signoff.csv](runs/signoff.csv) and [runs/run12_signoff.rst](runs/run12_signoff.rst)), on a route cut after the router's fourth iteration with 2,486 violations. Sign-off passes 16 checks, among them bench, coverage, mutants, size, placement, macros, grid, parasitics, corners, sdc and exceptions. Gatesim, equiv, rtl and power now pass on the final netlist and their pending rows are removed. Open are routing, drc and lvs (the cut route), slack (hold -12.1 ps on one scan input path, setup +0.12 ps), electrical (114 slew misses at SS), clocks (10 clock pins over 60 ps at TT), ir (3.7% on each rail) and crossings (a synchronizer's first stage feeds a scan lockup), each in [signoff/pending](signoff/pending).

The flow on this commit is the next run's, not run 12's. It adds the clock ECO after the tree (52 ps target), puts each synchronizer's first stage right before its second stage in the scan chains, repairs at global route with slew and capacitance margins, and doubles the M8 and M9 mesh with a grid halo that lets the M5 straps reach the rail under each macro ([runs/trace_placement.rst](runs/trace_placement.rst), [runs/ir_drop.rst](runs/ir_drop.rst)). These were judged on trials up to global routing and by OpenROAD's grid analyzer, not routed. Every run 12 figure here comes from commit ce7428a's flow, with `make route-cut` taking the route that the router wrote after its fourth iteration (`5_2_route_drt.odb`). The views of run 12 pass `make views-check`, with the shift SDC written again by this commit's `flow/views.tcl`.

The combiner, the decoders and the soft-bit buffer have been reworked at the causes of their size. The combiner's copy-sum ring moves only on insert behind a clock gate per row, with a read window beside it (15,914 to 9,877 cells). Each decoder keeps halved path metrics in 10 bits, compares beside its candidate adders and shifts its row register (about 13,100 to 10,700). The buffer reads its tables through one-hot and-or trees instead of indexed shifters (43,487 to 40,466). The specification now derives each unit's cell budget from its state and ports, and the combiner and decoder changes were reviewed again from the requirements and the changed plan ([doc/design_review.rst](doc/design_review.rst)). Flat synthesis gives 106,975 cells, against 116,232 in run 9 ([runs/cell_counts.txt](runs/cell_counts.txt), run 12). That is still twice the requirements' estimate of about 50,000.

After the tree, the chains are now stitched again by clock leaf, so that a scan input is fed from its own leaf ([runs/leaf_order.rst](runs/leaf_order.rst)). Run 11 took hold repair after the tree from run 9's 7,906 delay cells in 63 minutes to one round of under 4 minutes, and its wire and lockup faults were fixed for run 12. Run 12, the current RTL, reached setup at -4.5 ps and hold at +8.6 ps after the tree with one round of hold repair, and global routing in 12 minutes with no overflow, setup at -0.67 ps (TNS -0.94 ps), hold at +10.0 ps and no slew or capacitance miss on the estimate. Its router was started again from the global-route database on 12 threads, with jemalloc in place of glibc's allocator, which kept the peak at 41.5 GB with no swap. Iterations 0 to 3 took 58, 91, 96 and 77 minutes and left 55,951, 10,834, 8,586 and 2,486 violations, most of them spacing and end-of-line keep-out on M2 to M4 ([runs/reworked_units.rst](runs/reworked_units.rst)). A continuation from that database stopped in the router after 15 minutes (DRT-1231), so the cut route was taken on to the final stage (`make route-cut`), the GDS, the views and a whole `signoff run`, which took 70 minutes on 12 jobs.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, `workload` | at least 1,700 steps per 1,000 cycles | 2,313 | bench on RTL, commit ba1f1b5 (CI run) |
| soft-buffer read latency, `latency` | at most 4 cycles | 4 | bench on RTL, commit ba1f1b5 (CI run) |
| bench runs | all pass | 12 of 12 | `make test` in a CI run on a clean clone, commit ba1f1b5 |
| sustained rate and read latency on the final netlist | as on RTL | 2,313 and 4 (four seeds each) | run 12, `signoff run` (gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | `make test`, commit ba1f1b5 |
| line and branch coverage | 90% each | 99.3% of lines, 99.0% of branches | `make test`, commit ba1f1b5 |
| synthesized cells | at most 150,000 (1.5 x the limits' 100,000); the requirements plan about 50,000 | 106,980 (116,230 in run 9, 172,585 in run 4) | run 12, `signoff run --only size` |
| placed cells | about 50,000 | 107,777, of which 291 ties | run 12, `make cell-counts` |
| utilization at floorplan | 52% | 51.87% | run 12 |
| outline | twice as tall as wide | 155.52 x 311.04 um, from the synthesized area | run 12 |
| core setup slack at placement, slow corner | at least -50 ps | -42.0 ps after electrical repair, +1.33 ps after setup repair | run 12 |
| SLVT share | at most 28% of cells | 4.5% after placement | run 12, `make cell-counts` |
| scan chains | 32, balanced within 10% | 32 of 836 or 837 flops (0.1%), 250 lockup latches, both ends within 20 um of the south edge | run 12's tree, `scripts/scan_chains.py` |
| scan shift through every chain | all 32 | 32 of 32 on run 12's final netlist | run 12, `scripts/scan_shift.py` |
| own checks on the final database | no miss | floorplan 0, SLVT 4.33%, macro clocks 12 of 12, chains 0 (3 lockup latches that repair resized to DLLx2 RVT pass the chain check's rule of commit c4da837, which takes any DLL latch) | run 12, `scripts/check_floorplan.py`, `check_slvt.py`, `check_macro_clocks.py`, `scan_chains.py` |
| no unknown control output after reset | none | none | `scripts/xcheck.py` on RTL, commit ae27414 (CI) |
| setup and hold after the clock tree | not negative | setup -4.5 ps (TNS -10 ps), hold +8.6 ps, after one round of hold repair (513 s) | run 12 |
| global-route overflow | none | 0 on every layer, 33.7% of the capacity used | run 12 |
| setup and hold at global route | not negative | setup -0.67 ps (TNS -0.94 ps), hold +10.0 ps, no slew or capacitance miss on the placement estimate (run 11: -18.3 ps, and -46.6 ps of hold on 4 lockups) | run 12 |
| detailed routing | no DRC violation | 55,951, 10,834, 8,586 and 2,486 after iterations 0 to 3 (54, 106, 93 and 70 minutes on 12 threads, peak 41.4 GB); the continuation stopped with DRT-1231, so the route was cut there; sign-off finds 45 of 49 rule items failing, 136 shorts and 29 wires missing from the GDS | run 12's global-route database, commit 1400c67's router script; `signoff run` |
| setup and hold on extracted wires | not negative | setup +0.12 ps at SS; hold -12.1 ps at SS, -9.8 ps at FF on 2 to 5 endpoints, all from `scan_in[21]` (run 7: -35.3 ps and -9.6 ps) | run 12, `signoff run` on the cut route |
| gate-level bench on the final netlist | all pass | 12 of 12, and 12 of 12 on the synthesized netlist (run 7: 0 of 12) | run 12, `signoff run` |
| gate-level bench on the clock-tree netlist | all pass | 24 of 24 (12 runs on each netlist) | run 12, `signoff run --only rtl,equiv,gatesim` on `4_1_cts.odb` |
| equivalence and RTL match | pass | pass on run 12's final netlist, with 6 of 82,346 compare points on 20,000 random cycles (run 7 failed on 7 macro clock pins and 4,691 registers) | run 12, `signoff run` |
| macro clock pins on their own clock's tree | 12 of 12 | 5 of 12 (run 7), 12 of 12 (runs 8 to 12) | `make check-macro-clocks` |
| power and IR drop on the workload | IR drop at most 3% a rail | 107.4 mW; 3.67% on VDD and 3.71% on VSS (estimates, typical-only SRAM views) | run 12, `signoff run` |
| slew at SS | at most 0.32 ns | 114 pins over, worst 0.398 ns, and 85 at FF (run 7: 4,773 at SS, worst 1.115 ns) | run 12, `signoff run` |
| clock slew at TT | at most 60 ps | 10 of 27,004 clock pins over, worst 72.5 ps (run 7: 34, worst 87.89 ps); run 12 has no clock ECO | run 12, `signoff run` |
| setup after the threshold-voltage ECO | not negative | +0.12 ps from -26.21 ps with 167 swaps, in the final stage's timing; +0.12 ps in sign-off | run 12, `flow/final.tcl` |
| synchronizers and crossings | sign-off's rules | the request synchronizer's first stage feeds a scan lockup besides its second stage | run 12, `signoff run` |
| signal layers | M1 to M7 | M2 to M7 set for routing estimates | runs 4 to 12 |

Bench figures come from the commit that carries this README unless a row names another. Run 7 is commit 6c5a0ca (its final stage 2009d64 and the commit after it; its whole sign-off run with the configuration of 7cafbed), run 9 commit 1ad9958, run 11 commit 56627e0, and run 12 commit efbe80d to placement and commit 10759e4 from the tree on, with its second routing attempt from commit 1400c67, and its final stage, GDS, views and whole `signoff run` from commit cf1cf32's flow and configuration with `make route-cut` on the route cut after iteration 3 ([runs/runs.rst](runs/runs.rst)). The decoder count is 3 (nine SRAMs): no decoder count brings the design near 50,000 cells, and the combiner, not the decoders, sets the sustained rate.

### RTL freeze

The RTL was frozen at commit 6603e9f, and is open again for the size, the route that does not fit this machine and the missing EHT multiple-RU codes. Until it is frozen again, `flow/floorplan.tcl` derives the outline from each synthesized netlist: 52% utilization with the height twice the width. Run 12 measured 16,188 um2 of synthesized cells and 7,865 um2 of macros, which gives a die of 155.52 x 311.04 um.

### Closed

Specification and review table, reference model and case generator, full RTL, self-checking testbench with twelve runs, coverage in CI, constraints for both modes and the flow's own SDC, the kit script, and the flow through placement with its CI gate and floorplan check (the trial-netlist milestone). Scan stitching with lockup latches, the scan shift simulation and chain check, the SLVT and unknown-state checks, the clock tree with the macro clock pins on the register tree, the SDC read again after the tree, repair at both corners, and the clock report (`make clock-report`). Hold repair in rounds with the HB delay cells (run 6). Every stage to a final database and GDS, the hand-off views, the own checks on the final database and a whole `signoff run` that ran to the end (run 7), with each miss listed (the first full pass). The macro clock check with its self-test in CI. Flat synthesis within sign-off's size check, with cell counts and the layout picture by unit (`make cell-counts`, `scripts/layout_picture.py`). The EHT multiple-RU codes in the RU map, except 2x996+484, with cases for the large MRUs. Every register read by AHB in the first cycle after each reset ends. The withdrawn-shape check with its self-test in CI, and the macro places of the rebank note written from the database (`make macro-table`). The cell budgets of the combiner, decoders, RU map and soft-bit buffer, with the combiner and decoder reworks and their reviews. The chains stitched again by clock leaf after the tree. The hand-off views with the SDC of both modes, each read back by the tool that uses it (`make views-check`, with a self-test on broken copies; all pass on run 12's views), and integration notes with pins, grid, resets, chains and views.

### Open

Each is listed in [signoff/pending](signoff/pending) or below.

- Run 12's whole `signoff run` fails or stays open in routing, drc, lvs, slack, electrical, clocks, ir and crossings, each with its figure and cause in [signoff/pending](signoff/pending) and [runs/run12_signoff.rst](runs/run12_signoff.rst).
- Run 12's route was cut after the router's fourth iteration. A continuation from its database (`DRT_FROM=build/flow/5_2_route_drt.odb make route-more`) stopped 15 minutes into its first iteration with DRT-1231 (no access point on the D pin of `u_softbuf.dispatch.tail.g_entry[23].value[1]`), although every signal pin of that database holds a preferred access point. The router, given a routed database, reads the global-route guides again, runs track assignment and starts again at iteration 0 with the database's wires as initial routing, so a snapshot saves none of the iterations before it, and the stop comes from a pin that an existing wire touches outside its access points ([runs/run12_signoff.rst](runs/run12_signoff.rst)). A route therefore has to run from the global route to the end in one go, more than five hours at this size. `make route-cut` takes a cut route on to the final stage as it stands.
- Detailed routing has not converged on any run. The router's first iteration took about 90 minutes and 42 to 48 GB on runs 7 to 9, and 58 to 64 minutes and 41 to 46 GB on run 12, and left 28,000 to 56,000 violations, mostly end-of-line keep-out, spacing and shorts on M2 and M3. On run 12 the count fell to 8,586 after iteration 2 and 2,486 after iteration 3, with M3 spacing (550) and end-of-line keep-out on M2 to M4 (171, 168, 200) the most. Each of the first three iterations takes one to one and a half hours at this size. No antenna repair was run on a routed database.
- The design is about twice its planned size: 106,975 synthesized cells against about 50,000. The derived budgets put the soft-bit buffer at about 33,000 cells (40,466), the RU map at about 12,100 (12,009), each decoder at about 11,560 (about 10,700) and the combiner at about 9,100 (9,877), since 64 queue states, 64 RU map contexts and the soft-bit store are kept in flip-flops. Moving the buffer's per-queue PPDU fields to one copy per radio is not exact, since nothing orders one radio's PPDUs across its content channels. The locked limits plan 100,000 cells where the requirements plan about 50,000, so sign-off's size check passes while the requirements' estimate is missed.
- The combiner sets the sustained rate (2,311 steps per 1,000 cycles at MCS 3, 36% above the requirement). At the real rate, EHT-SIG MCS 15 is its worst case: the `paced` run now offers eight radios of it at their arrival times and the backlog stays at 0, but the combiner's own busy share there has not been measured (the design review's count is about 3,904 of every 4,000 cycles).
- Hold on the routed wires: run 12 misses by 12.1 ps at SS and 9.8 ps at FF on 2 to 5 endpoints, all from `scan_in[21]` to one SI pin in the RU map, and run 7 missed by 9.6 ps at FF on 9 endpoints. No hold repair has been run on routed wires, since it needs the router again. Run 11 missed by 46.6 ps at global route on four lockup latches that the first leaf order placed far from their launching flops; the order was rewritten, and run 12 met hold at global route.
- The decision memories' write clocks hang from the nearest net of their own tree, since their write-data registers sit behind another clock gate; in run 12 their write data missed hold by up to 64.8 ps on 316 pins before repair, and one round of hold repair cleared it. A trial that hung them from the root of that tree instead (on run 12's placement, outside the build folder) gave 186 misses of up to 36.4 ps, but setup after the tree of -10.6 ps on the ingress port paths against -4.5 ps, so the routed run keeps run 12's rule.
- The trace bus's first register stage is not along the north edge, as the specification's floorplan places it. In run 12 the placer put its 512 data flops at y = 2 to 87 um, beside the second stage near the south edge. That leaves the long run on the input ports' nets from the north edge, whose global-route guides lie mostly on M5 (85,205 um) and partly on M7 (38,160 um) and M3 (17,004 um). The stage-to-stage nets are short (about 19 um each). This is why M7 was only 9% used at global route. Timing passes at global route, but the M5 run crosses the macro field that the specification keeps for the decoders and buffer reads. `flow/trace_place.tcl` (`TRACE_PLACE=1`) places both stages under their pins along the edges before global placement. In trials on run 12's netlist the stage-to-stage path kept 770.7 ps of slack at placement, but the `core_clk` tree over the moved placement missed hold at the ingress ports by 23 to 42 ps after repair (24.2 ps at global route), so the flow leaves it off ([runs/trace_placement.rst](runs/trace_placement.rst)). The layers of the input nets come from `scripts/trace_layers.tcl` on run 12's global-route database.
- Clock slew: 10 of 27,004 clock pins over 60 ps at TT on run 12's routed wires (worst 72.5 ps at `u_combine.pair_last`), 34 on run 7's, and on run 12's global-route estimate 107 of 34,665 tree input pins on 14 nets (worst 150.8 ps), where a branch or leaf driver stands 30 to 60 um from a group of its loads and the clock ports take the constraints' BUFx2. Three tree-builder settings made it no better. `flow/clock_eco.tcl` (`make clock-eco`) puts a BUFx12 at each group of slow loads: on the global-route database it cleared the slew but cost 36 ps of setup and 35 ps of hold, and after the tree, before repair, it cleared it (worst 50.4 ps) for 1.6 ps more setup miss after repair (-6.17 against -4.53 ps); carried on to global route, that trial met setup (+0.02 ps) and hold (+10.02 ps) with no overflow and left 2 pins at up to 61.7 ps ([runs/clock_slew.rst](runs/clock_slew.rst)). Run 12 was built without it, and the flow of this commit runs it after the tree at 52 ps.
- Slew on the routed wires: 114 pins over 0.32 ns at SS and 85 at FF in run 12, which the global-route estimate passed. The worst at SS (0.398 ns) ends a 154 um net from one BUFx3 to another, and the worst at FF are clock-gate SE pins of the soft-bit buffer on a net of 79 loads over 118 um.
- Static IR drop in run 12 is 3.67% on VDD and 3.71% on VSS against 3% (estimates), worst at the decision memory beside decoder 0 near the west edge and at a `core_clk` branch buffer, with 7 M9 pin shapes a rail. The grid of this commit (M8 and M9 at 10.8 um, 14 pins a rail, and a via to the VSS rail under each macro) gives 41% and 52% less worst drop in OpenROAD's analyzer on run 12's final database, which scales to about 2.2% and 1.8%. Sign-off has not measured it.
- The request synchronizer's first stage feeds a scan lockup latch besides its second stage in run 12, since the chains stitched by clock leaf put it last before a change of clock domain. Sign-off's crossing rule fails on it. `flow/scan_order.tcl` now puts each synchronizer's first stage right before its second stage (3 pairs in a trial on run 12's netlist). No routed run has it yet.
- Run 12's GDS misses 29 wires of its database. In the two places read, the router ends a wire with a 3 nm segment of zero extension after a via, which the stream-out leaves out. The other 27 were not read.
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
