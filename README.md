# sigx

sigx is the HE-SIG-B and EHT-SIG user-field extractor of a Wi-Fi 7 OFDMA protocol analyzer. It takes the soft bits of eight radio front ends over AXI4-Stream, adds the duplicate copies of each content channel, deinterleaves and depunctures them, decodes each encoding block with a bank of Viterbi decoders, checks each block's CRC, maps every user field to its resource unit, MU-MIMO position and station ID, and sends one 128-bit record per user field. A 528-bit trace bus passes through it with two register stages. It is one flat block on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![layout by unit](runs/layout_grt.png)

Run 9 after global routing (157.14 x 314.28 um, commit 1ad9958), cells coloured by unit with darker shades for denser bins: soft-bit buffer orange, decoders green, teal and olive (0, 1, 2), combiner red, RU map pink, retire brown, records lilac, registers slate, trace cyan, parser yellow, ingress crimson. Macros are solid: soft-bit buffer banks blue, decision memories green, record queue purple; M8 and M9 power straps grey. A cell without a unit in its name takes the unit of the cells it drives (`scripts/units.py`). Run 7's routed layout is [runs/layout_route.png](runs/layout_route.png) and run 4's placed layout [runs/layout_place.png](runs/layout_place.png).

The specification is in [doc/](doc/specification.rst), with the port-level interface in [doc/interface.rst](doc/interface.rst).

## Status

Not signed off. The trial-netlist milestone is closed, and so is the first full pass: run 7, a rebuild of the frozen RTL from an empty build folder, reaches a final database and GDS with every stage run once (scan, clock trees, global routing with setup and hold repair and no overflow, one detailed-route iteration, fill and stream-out), and a whole `signoff run` on it ran to the end. It fails in 12 checks (gatesim, size, equiv, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical) and passes 16 (size now passes on the flat netlist); each miss stands in [signoff/pending](signoff/pending) with its figure and cause. The route is dirty (55,071 DRC violations after the router's first iteration).

The flow has changed since run 7 where its sign-off found faults: the clock-tree stage kept seven macro clock pins on another clock's tree, synthesis renamed state, 64 constant nets of 73 loads each, driven by inverters fed by tie cells, were left over the slew limit, since repair leaves nets behind ties alone, and the final stage's own timing did not read the extracted wires once a corner. Run 8, a rebuild with these fixes, has reached the router's first iteration (54,216 violations, 76 minutes on 12 threads). On its clock-tree database the equivalence, RTL and gate-level checks pass, where run 7's final database fails all three. A threshold-voltage ECO on the routed database, tried on run 7, takes setup from -35.3 ps to +0.4 ps. Run 8 has no final database or sign-off run ([runs/macro_clock_rebuild.rst](runs/macro_clock_rebuild.rst)).

Synthesis is now flat, so that constants and unused outputs cross the units' boundaries before mapping. The netlist falls from 171,604 to 116,241 cells, and sign-off's size check passes on it. The outline again follows the synthesized area at 52% utilization (157.14 x 314.28 um). Run 9, on commit 1ad9958, is a rebuild from synthesis with these settings. It has reached detailed routing: on its clock-tree database the equivalence, RTL and gate-level checks pass, and global routing ends with no overflow, setup at -39.2 ps on the 64 ingress data bits and hold met ([runs/flat_synthesis.rst](runs/flat_synthesis.rst)). Its RTL is older than the RU map's multiple-RU codes, which landed while it ran, so its layout does not hold them. Its router's first iteration, on 11 threads, reported 28,151 violations at 90% after 86 minutes and 42 GB, and had not ended when this landing was made, so run 9 has no final database. Run 10 takes the current RTL (commit 024b260, with the multiple-RU codes and the ingress enable rewritten) through the same flow: placement at -4.8 ps after repair, all 12 macro clock pins on their own tree, and setup after the tree's repair at -10.6 ps on a retire register, with hold repair still running at this landing.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, `workload` | at least 1,700 steps per 1,000 cycles | 2,313 | bench on RTL, commit 6603e9f |
| soft-buffer read latency, `latency` | at most 4 cycles | 4 | bench on RTL, commit 6603e9f |
| bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, commit 220a426 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | `signoff run --only mutants`, commit 220a426 |
| line and branch coverage | 90% each | 99.3% of lines, 99.0% of branches | `signoff run --only coverage`, commit 220a426 |
| synthesized cells | at most 150,000 (1.5 x the limits' 100,000); the requirements plan about 50,000 | 116,230 (172,585 in run 4) | run 9, `signoff run --only size` |
| placed cells | about 50,000 | 116,707, of which 292 ties (186,648 and 19,188 in run 4) | run 9, `make cell-counts` |
| utilization at floorplan | 52% | 52.16% | run 9 |
| outline | twice as tall as wide | 157.14 x 314.28 um, from the synthesized area (172.8 x 345.6 um in runs 2 to 8) | run 9 |
| core setup slack at placement, slow corner | at least -50 ps | -45.8 ps after electrical repair, +0.65 ps after setup repair | run 4 |
| core setup slack at placement, run 9 | at least -50 ps | -143.7 ps after electrical repair, -0.00 ps after setup repair | run 9 |
| SLVT share | at most 28% of cells | 10.0% after placement (3.5% in run 4) | run 9, `make cell-counts` |
| scan chains | 32, balanced within 10% | 32 of 820 or 821 flops (0.1%), 350 lockup latches, ends within 12 um of the south edge | run 4, `scripts/scan_chains.py` |
| scan shift through every chain | all 32 | 32 of 32 on the stitched netlist (runs 3 and 4) | run 4, `scripts/scan_shift.py` |
| no unknown control output after reset | none | none | `scripts/xcheck.py` on RTL |
| setup and hold after the clock tree | not negative | setup -7.6 ps (TNS -21 ps), hold +8.8 ps at the fast corner, after 7,725 HB4 delay cells | runs 6 and 7 |
| global-route overflow | none | 0 on every layer | run 7 |
| setup and hold at global route | not negative | setup +0.12 ps after repair, -0.41 ps (TNS -0.74 ps) after hold repair; hold +9.27 ps | run 7 |
| detailed routing | no DRC violation | 55,071 after the first iteration, the only one run | run 7 |
| setup and hold on extracted wires | not negative | setup -35.3 ps at SS (158 endpoints), hold -9.6 ps at FF (9 endpoints) | run 7, `signoff run` |
| gate-level bench on the final netlist | all pass | 0 of 12 (12 of 12 on the synthesized netlist) | run 7, `signoff run` |
| gate-level bench on the clock-tree netlist | all pass | 24 of 24 (12 runs on each netlist) | run 8, `signoff run --only rtl,equiv,gatesim` on `4_1_cts.odb` |
| equivalence and RTL match | pass | fail on run 7's final netlist (7 macro clock pins; 4,691 registers); pass on run 8's clock-tree netlist | runs 7 and 8, `signoff run` |
| macro clock pins on their own clock's tree | 12 of 12 | 5 of 12 (run 7), 12 of 12 (run 8) | `make check-macro-clocks` |
| power and IR drop on the workload | IR drop at most 3% a rail | no figure: the workload fails on run 7's final netlist | run 7, `signoff run` |
| slew at SS | at most 0.32 ns | 4,773 pins over, worst 1.115 ns (run 7); 4,737 on the placement estimate at global route (run 8, placed before the tie fix) | run 7, `signoff run`; run 8, `flow/global_route.tcl` |
| clock slew at TT | at most 60 ps | 34 of 26,611 clock pins over, worst 87.89 ps | run 7, `signoff run` |
| setup after the threshold-voltage ECO | not negative | +0.38 ps (from -35.30 ps), hold unchanged at -9.56 ps, in the flow's timing | trial on run 7's final database, `flow/eco_vt.tcl` |
| setup and hold at global route, run 9 | not negative | setup -39.2 ps (TNS -1.68 ns) on the ingress data bits, hold +10.0 ps, no overflow, no slew or capacitance miss on the estimate | run 9 |
| equivalence, RTL match and gate-level bench on the clock-tree netlist, run 9 | pass | equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24 | run 9, `signoff run --only rtl,equiv,gatesim` on `4_1_cts.odb` |
| signal layers | M1 to M7 | M2 to M7 set for routing estimates | run 4 |

Bench figures come from the commit that carries this README; run 3 is commit 56652f1, run 4 commit 6603e9f, run 5 commit e2ca0a0, run 6 commit 574eba7 (its detailed-route stage d30d19f), run 7 commit 6c5a0ca (its final stage 2009d64 and the commit after it; its whole sign-off run with the configuration of 7cafbed), and run 8 commit 7cafbed up to the tree repair ([runs/runs.rst](runs/runs.rst)). The decoder count is 3 (nine SRAMs): no decoder count brings the design near 50,000 cells, and three decoders sustain the rate.

### RTL freeze

The RTL was frozen at commit 6603e9f, and is open again for the size, the route that does not fit this machine and the missing EHT multiple-RU codes. Until it is frozen again, `flow/floorplan.tcl` derives the outline from each synthesized netlist: 52% utilization with the height twice the width. Run 9 measured 16,844 um2 of synthesized cells and 7,865 um2 of macros, which gives a die of 157.14 x 314.28 um (runs 2 to 8 used 172.8 x 345.6 um from run 4's area).

### Closed

Specification and review table, reference model and case generator, full RTL, self-checking testbench with twelve runs, coverage in CI, constraints for both modes and the flow's own SDC, the kit script, and the flow through placement with its CI gate and floorplan check (issue of the trial netlist). Scan stitching with lockup latches, the scan shift simulation and chain check, the SLVT and unknown-state checks, the clock tree with the macro clock pins on the register tree, the SDC read again after the tree, repair at both corners, and the clock report (`make clock-report`). Scan chains ordered by clock net inside each window, and hold repair in rounds with the HB delay cells, which closes hold after the tree and at global routing (run 6). Every stage to a final database and GDS, the hand-off views, the own checks on the final database (scan chains and shift, SLVT share, clock report) and a whole `signoff run` that ran to the end (run 7), with each miss listed (issue of the first full pass). The macro clock check with its self-test in CI. Flat synthesis, which brings the netlist within sign-off's size check (116,230 cells in run 9), with cell counts and the layout picture by unit (`make cell-counts`, `scripts/layout_picture.py`). The EHT multiple-RU codes in the RU map, except 2x996+484. Every register read by AHB in the first cycle after each reset ends. The withdrawn-shape check with its self-test in CI, and the macro places of the rebank note written from the database (`make macro-table`).

### Open

Each is listed in [signoff/pending](signoff/pending) or below.

- Run 7's whole `signoff run` fails in size, equiv, rtl, gatesim, power, ir, lvs, routing, drc, electrical, clocks and slack, each with its figure and cause in [signoff/pending](signoff/pending). Lock, design, bench, structure, coverage, grid, crossings, placement, macros, parasitics, corners, mutants, exceptions, constrained, sdc and goals pass.
- Run 10 (the current RTL) goes on from its tree repair: global and detailed routing, the final stage with the ECO, GDS, views and a whole `signoff run`. Its stage databases are in the build folder and not in the repository; `make signoff` rebuilds them from a clean checkout.
- Detailed routing is not converged: the router's first iteration takes about 90 minutes and 48 GB with a swap file, and leaves about 55,000 violations, mostly end-of-line keep-out and spacing on M2 and M3. A full route needs a machine with more memory or several hours with the swap file. No antenna repair was run on the routed database.
- Hold on the routed wires: run 7 missed by 9.6 ps at FF on 9 endpoints. On the worst one the capture clock spends 92 ps in one leaf stage fed by a 39 fF net, where the other stages take 13 to 24 ps. The threshold-voltage ECO does not move it, and buffer insertion would need the router again.
- Flat synthesis leaves no inverter or buffer fed by a tie cell (`flow/tie_inverters.tcl` folded none in run 9), and the slew misses behind them have gone from the placement estimate. No route of the flat netlist has been extracted yet.
- Run 9's ingress port paths missed setup by 39.2 ps at global route, since the data register's enable waited on the header check. The enable is rewritten in commit 024b260; run 10's repair after the tree reached -10.6 ps on other paths.
- Clock slew on the routed wires: 34 clock pins over 60 ps at TT in run 7. The worst is on a leaf net whose buffer stands 40 to 50 um from its 13 sinks; the others were not examined.
- The ECO's setup figure is the flow's timing on a trial; sign-off has not read an ECO'd database. Reading the SPEF back warns of one cloned clock gate whose name holds a slash, whose parasitics are then not read.
- Hold depends on repair: before it, 5,798 (run 7) and 4,757 (run 8) endpoints miss hold after the tree, most of them scan inputs. The clock paths of neighbouring flops part just below the root buffer, and the 5% early and late derates alone then take about 30 ps at the fast corner ([runs/first_route.rst](runs/first_route.rst)).
- The 883 clock gates get a tree of their own, clocked up to 335 ps before the registers that drive their enables; the enable pins hold the worst setup paths before repair (-251 ps in run 7, -291 ps in run 8).
- The design is more than twice its planned size after flat synthesis: the soft-bit buffer keeps its 64 queue states and 128 slot lists in 12,610 flip-flops (43,279 synthesized cells against a plan of 4,000), each decoder maps to about 11,300 cells against 7,500 and the combiner to 15,900 against 4,500 (run 9). The locked limits plan 100,000 cells where the requirements plan about 50,000, so sign-off's size check passes at 116,230 while the requirements' estimate is missed.
- After SLVT recovery and repair many paths sit near zero slack at placement, which leaves little for the tree and the routed wires.
- EHT 2x996+484-tone MRU codes (256 to 303) are not resolved, since one subfield does not say which three 80 MHz subblocks the MRU spans: a content channel that uses one is reported as a lost common field. The other MRU codes are resolved from a public decoder's table, which gives a draft's layout; the published table was not checked (doc/formats.rst, EHT subfields).
- Three mutants survive over all modules and one in control (27 of 30 and 19 of 20 caught, `signoff run --only mutants` on commit 220a426). None changes what a port or register can see: the reset of `cfg_crc_records` (reloaded before `ing_tready` rises), the high record-queue macro's chip enable stuck at 1 (the slot it writes is overwritten before any read), and two in the block-length logic of common blocks (`refresh_length` and `after_padding`, which no input reaches). The early count refresh turned off, a survivor of an earlier draw, was not drawn and has not been held against the latency rule for a count that comes back late. Sign-off proved equivalent the case match of code 35 stuck at 1 in the MRU table (`sigx_rumap_mru`). In the RTL that match would resolve codes 36 to 55 as code 35, every code of the table is reachable from an EHT common field at any bandwidth, and `formats` uses all of them, so the verdict does not follow from the RTL; the proof itself was not examined.
- The bench runs take about 25 s together (best of two, one at a time, on this machine while the flow runs), against 31 s for commit b58a7bb measured the same way and the 40 s that keeps gatesim and mutants quick. `cap_clk` now runs only in `workload`, `reset_core`, `reset_fabric` and `registers`, which cut a third from each other run. The large-MRU cases added 15,500 cycles to `formats`. The time is spent in the design's own evaluation, about 90 us a core cycle. The 82 s noted before was not reproduced.
- An HE 20 MHz PPDU at MCS 0 with one user over two symbols, with a pause of 45 to 47 cycles between them, gives a first record 92 to 94 cycles after the last beat, where the latency table gives 91, and pauses of 40 and 41 cycles give 92. The user count then comes back to the soft-bit buffer while the last symbol arrives: its context refresh holds the symbol's chunks for up to 3 cycles, or it is applied a cycle late after the first chunk is taken. The interface now states this as a rule (Latency) with up to 3 cycles more, and the `latency` run checks it at pauses of 45 and 40. Whether the buffer should instead keep the table in this case is open.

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
make views         # hand-off views: GDS, LEF abstract, netlist, SDC, Liberty and SPEF at each corner
make signoff       # every stage, the views, the whole signoff run and the project's own checks
make cell-counts   # cells per unit after synthesis and placement
make clock-report  # insertion delay and skew at the port registers and macros (CLOCK_DB=...)
make check-macro-clocks   # each macro clock pin on the tree of its placed net (MACRO_CLOCK_DB=...)
make scan-chains scan-shift check-slvt xcheck lanes   # own checks (SCAN_DB=..., SCAN_NETLIST=...)
make cases         # regenerate tests/cases from the model
```

Detailed routing needs about 48 GB of memory; on a smaller machine, add swap before `make route`. The test command is `make test`. CI (`.ci/run`) runs it on every landing, then the flow through global placement and scan stitching, `signoff run --early` on the stitched database, the floorplan check with its self-test on a broken copy, the unknown-state check with its self-test, the undefined-lane check (`make lanes`, the `formats` run with random values in the combiner's lanes at and above `cb_count`) with its self-test, the scan scripts on a small hand-written case with their self-tests, the SLVT check's self-test and the macro clock check's self-test.
