# sigx

sigx is the HE-SIG-B and EHT-SIG user-field extractor of a Wi-Fi 7 OFDMA protocol analyzer. It takes the soft bits of eight radio front ends over AXI4-Stream, adds the duplicate copies of each content channel, deinterleaves and depunctures them, decodes each encoding block with a bank of Viterbi decoders, checks each block's CRC, maps every user field to its resource unit, MU-MIMO position and station ID, and sends one 128-bit record per user field. A 528-bit trace bus passes through it with two register stages. It is one flat block on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![layout by unit](runs/layout_final.png)

Run 17's final database (155.52 x 311.04 um), cells coloured by unit with darker shades for denser bins: soft-bit buffer orange, decoders green, teal and olive (0, 1, 2), combiner red, RU map pink, retire brown, records lilac, registers slate, trace cyan, parser yellow, ingress crimson. Macros are solid: soft-bit buffer banks blue, decision memories green, record queue purple; M8 and M9 power straps grey. A cell without a unit in its name takes the unit of the cells it drives (`scripts/units.py`, `scripts/layout_picture.py`).

The specification is in [doc/](doc/specification.rst), with the port-level interface in [doc/interface.rst](doc/interface.rst).

## Status

Not signed off. Run 17 is the current RTL and constraints built from synthesis: the RTL of commit 7b95625, the constraints and flow of commit 5b88dbf, the route cut after the router's iteration 0, and the final stage, GDS, views and a whole `signoff run --record` of commit 0a72e18, which adds the locked limits ([runs/run17_signoff.rst](runs/run17_signoff.rst), [runs/signoff.csv](runs/signoff.csv)).

At an early PPDU end the soft-bit buffer takes the open PPDU's count state, block count and block class from that PPDU's own queue state. A PPDU counted in its header (HE SIG-B compression) therefore frees a partly filled user block and counts it in `BLK_UNFINISHED`, and a candidate kept at the end is decided with its own format's single-block length. Two `malformed` segments fail on the RTL before this mend (9 missed items) and pass after it.

Run 17's whole sign-off ended FAIL, with clocks and electrical failing and size, routing, drc and lvs open. These pass: lock, design, bench, coverage, mutants, equivalence, RTL match, structure, crossings, placement, macros, grid, gate-level bench (24 of 24 items on the synthesized and final netlists), slack (36 of 36 items, both modes, every corner), corners, parasitics, power and static IR drop (2.18% on VDD and 1.94% on VSS, estimates on typical-only SRAM views), sdc, constrained, exceptions and goals.

- Size: the locked limits now plan 50,000 cells, as the requirements do, and sign-off's size check misses at 98,927 cells of logic and flip-flops against at most 75,000 (pending row `sigx:size:cells`).
- Routing, drc and lvs: the route is cut after the router's first iteration, so they fail with 31,958 routing violations in sign-off's count (6,140 shorts, no open net), 1,148 deck errors in 16 of 19 items and 2,253 LVS shorts, among them VDD to VSS.
- Clocks: port skew of `cap_clk` at the trace port registers is 200.2 ps against 62.5 ps at SS, while `core_clk` now passes. Clock slew at TT reaches 98.7 ps on 85 register clock pins (limit 60 ps), the worst on a gated clock net of the RU map that the cut route runs over 98 um, mostly on M3.
- Electrical: one net of 92 loads from a placement buffer in the combiner is routed over 92 um of M2 and M3, and 23 of its pins see up to 0.3277 ns of slew at FF (limit 0.32 ns).

Both slew misses sit on wires of the cut route, while the port skew comes from the tree. Every item is listed in [signoff/pending](signoff/pending) with its reason. With those rows, `signoff run --only electrical,clocks` on the same database reports both checks as open.

The final stage read setup -37.47 ps and hold -4.34 ps on the extracted wires and ended at +0.03 ps and +2.97 ps, with 488 cells changed to another threshold voltage (461 for timing, 2 for slew, 25 for clock slew). Own checks on the final database pass: floorplan, SLVT 4.28% of 121,524 cells, scan chains (32 of 835 to 837 flops, 234 lockup latches), scan shift 32 of 32, macro clocks 12 of 12, the withdrawn-shape check and the views check (9 views).

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, `workload` | at least 1,700 steps per 1,000 cycles | 2,313 | `signoff run`, commit 0a72e18 |
| soft-buffer read latency, `latency` | at most 4 cycles | 4 | `signoff run`, commit 0a72e18 |
| bench runs | all pass | 17 of 17 items (12 runs) | `signoff run`, commit 0a72e18 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | `signoff run`, commit 0a72e18 |
| line and branch coverage | 90% each | 99.27% of lines, 99.08% of branches | `signoff run`, commit 0a72e18 |
| synthesized cells | at most 75,000 cells of logic (1.5 x the planned 50,000) | 98,927 of logic and flip-flops, 107,057 in all | run 17, `signoff run` (size) |
| utilization at floorplan | 52% | 51.89% | run 17 |
| outline | twice as tall as wide | 155.52 x 311.04 um, from the synthesized area | run 17 |
| core setup slack at placement, slow corner | at least -50 ps | -89.44 ps after electrical repair, +0.07 ps after setup repair | run 17 |
| SLVT share | at most 28% of cells | 4.28% of 121,524 cells on the final database | run 17, `scripts/check_slvt.py` |
| scan chains | 32, balanced within 10% | 32 of 835 to 837 flops (0.2%), 234 lockup latches | run 17, `scripts/scan_chains.py` on the final database |
| scan shift through every chain | all 32 | 32 of 32 on the final netlist | run 17, `scripts/scan_shift.py` |
| setup and hold after the clock tree | not negative | setup -52.08 ps; hold -36.6 ps on 8 ingress endpoints after three rounds of hold repair | run 17 |
| global-route overflow | none | 0 on every layer, 34.22% of the capacity used | run 17 |
| setup and hold at global route | not negative | setup +0.04 ps, hold +4.92 ps with three cells from the hold patch, no slew or capacitance miss on the placement estimate | run 17 |
| detailed routing | no DRC violation | 55,384 in the router's count after iteration 0 (60.4 minutes on 12 threads, peak 41.3 GB), cut there; sign-off counts 31,958 violations (40 of 44 routing items failing), 6,140 shorts and no open net, 1,148 deck errors (16 of 19 items) and 2,253 LVS shorts | run 17, `signoff run` |
| setup and hold on extracted wires | not negative | +0.03 ps and +2.97 ps after 488 swaps in the final stage (from -37.47 ps and -4.34 ps); all 36 slack items pass in sign-off | run 17, `flow/final.tcl`, `signoff run` |
| scan enable in shift | 3.0 ns budget | shift setup passes at every corner (worst 1.87 ns at SS), hold passes | run 17, `signoff run` (slack) |
| gate-level bench | all pass | 24 of 24 items on the synthesized and final netlists | run 17, `signoff run` |
| equivalence and RTL match | pass | 6 of 6 and 7 of 7 items | run 17, `signoff run` |
| macro clock pins on their own clock's tree | 12 of 12 | 12 of 12 | run 17, `make check-macro-clocks` |
| power and IR drop on the workload | IR drop at most 3% a rail | 108.2 mW; IR drop passes, 2.18% (15.2 mV) on VDD and 1.94% (13.6 mV) on VSS with 14 M9 pin shapes a rail; estimates, typical-only SRAM views | run 17, `signoff run` |
| slew and capacitance | at most 0.32 ns | 23 pins of one net over at FF, worst 0.3277 ns; none over at SS, no capacitance miss | run 17, `signoff run` (electrical) |
| clock slew at TT | at most 60 ps | 85 of 26,991 pins over, worst 98.7 ps; port skew of `cap_clk` 200.2 ps against 62.5 ps at SS, `core_clk` within 50 ps | run 17, `signoff run` |
| signal layers | M1 to M7 | M2 to M7 for routing | run 17 |

Bench rows come from run 17's `signoff run --record` on commit 0a72e18, which holds the RTL of run 17, and `make test` on the same commit passes. Layout rows come from run 17 unless they name another run. Runs 1 to 16 are in [runs/runs.rst](runs/runs.rst).

### RTL freeze

The RTL was frozen at commit 6603e9f, and is open again for the size, the route that does not fit this machine and the missing EHT multiple-RU codes. Until it is frozen again, `flow/floorplan.tcl` derives the outline from each synthesized netlist: 52% utilization with the height twice the width. Run 17 measured 16,199 um2 of synthesized cells and 7,865 um2 of macros, which gives a die of 155.52 x 311.04 um.

### Closed

Specification and review table, reference model and case generator, full RTL, self-checking testbench with twelve runs, coverage in CI, constraints for both modes and the flow's own SDC, the kit script, and the flow through placement with its CI gate and floorplan check. Scan stitching with lockup latches, the scan shift simulation and chain check, the SLVT and unknown-state checks, the clock tree with the macro clock pins on the register tree, repair at both corners, and the clock report (`make clock-report`). Hold repair in rounds with the HB delay cells, and a hold patch at global route for the misses that repair leaves (`patch_hold`, `flow/hold_repair.tcl`). Every stage to a final database and GDS, the hand-off views with the SDC of both modes, each read back by the tool that uses it (`make views-check`), and integration notes with pins, grid, resets, chains and views. Flat synthesis, with cell counts and the layout picture by unit. The EHT multiple-RU codes in the RU map, except 2x996+484. Every register read by AHB in the first cycle after each reset ends. The withdrawn-shape check and the macro clock check, each with a self-test in CI. The cell budgets of the combiner, decoders, RU map and soft-bit buffer. The chains stitched again by clock leaf after the tree. Repeaters at most 100 um apart for slew on extracted wires, static IR drop with 14 pin shapes a rail, the synchronizer order in the chains, and a GDS that holds every database wire with the router's patches kept. A clock slew step at TT on the routed database in the final stage. A valid header with `ing_tlast` discards an open copy sum, an early PPDU end keeps a partly filled user block as a candidate only while its length waits on its own PPDU's count and decides it with its own format's length, and `scan_en` is timed in shift mode against its 3.0 ns budget, each with a bench case that fails without the mend (the constraint by sign-off's slack check).

### Open

- Detailed routing has not converged on any run. Run 17's route is cut after the router's iteration 0, which took 60.4 minutes on 12 threads (peak 41.3 GB) and left 55,384 violations in the router's count, so routing, the deck and LVS fail and are listed in [signoff/pending](signoff/pending). On run 12's netlist, iterations 1 to 3 took 91, 96 and 77 minutes and brought the count to 2,486, and a continuation (`make route-steps`) spends about 46 minutes checking the route before its first repair step, so a clean route needs several sessions of routing.
- The design is about twice its planned size: 107,057 synthesized cells in sign-off's count (run 17), 98,927 of them logic and flip-flops, against about 50,000. The derived budgets put the soft-bit buffer at about 33,000 cells, the RU map at about 12,100, each decoder at about 11,560 and the combiner at about 9,100, since 64 queue states, 64 RU map contexts and the soft-bit store are kept in flip-flops. Sign-off's size check allows 75,000 and misses (pending row `sigx:size:cells`).
- Run 17's cut route leaves two slew misses and the `cap_clk` tree one skew miss. A net of 92 loads from the placement buffer `place46563` (`u_combine.read_pattern[0]`) runs 92 um on M2 and M3, and 23 of its pins see up to 0.3277 ns at FF. 85 register clock pins of the RU map's gated clocks see up to 98.7 ps at TT, on nets such as that of `u_rumap.u_context.g_entry[28].u_high_gate`, which runs 98 um, mostly on M3, for 14 loads. The final stage changes only thresholds, which cannot shorten a routed wire, so these need a route that ends or an ECO with an incremental route. The port skew of `cap_clk` at the trace port registers is 200.2 ps against 62.5 ps at SS (the latest `u_trace.trace_credit_out[1]`), and the tree has not been rebuilt for it.
- EHT 2x996+484-tone MRU codes (256 to 303) are not resolved, since one subfield does not say which three 80 MHz subblocks the MRU spans: a content channel that uses one is reported as a lost common field. The other MRU codes are resolved from a public decoder's table, which gives a draft's layout; the published table was not checked (doc/formats.rst, EHT subfields).
- Three mutants survive over all modules and two in control (27 of 30 and 18 of 20 caught, run 17's `signoff run` on commit 0a72e18). None changes what a port or register can see: the reset of `cfg_crc_records` (reloaded before `ing_tready` rises), the high record-queue macro's chip enable stuck at 1 (the slot it writes is overwritten before any read), `chosen_valid` stuck at 1 ahead of `pick_select` (read only with `pick_valid`), and two in the block-length logic of common blocks (`refresh_length` and `after_padding`), which no input reaches.
- The `malformed` run's case with the record queue full tests the early PPDU end only while the queue fills before the PPDU's common block is decoded, which the bench cannot see. The margin is about 1,900 cycles, and a faster design or a deeper queue would weaken the case without a failure. The segment that ends PPDUs of both formats early with the queue full rests on the same condition, and on data bits picked so that a single user block decoded over the other format's length fails its CRC. Its `CTRL.ENABLE` 0 case is checked by the counters alone, since a copy sum cannot stay open across segments. At an early end, the branches for a partly filled padding block and for a block that is already complete are not reached by any case, and may not be reachable, since padding steps are freed as they arrive once the count is known.
- Verilator 5.046 builds sign-off's line-coverage bench from split C++ files and, with one arrangement of the testbench's case reader, left out the prototypes of two trigger functions in one file, so the coverage check stopped with a compile error. The reader now takes `G`, `W` and `H` lines in one case item, which builds. Another change to the testbench can bring the fault back.
- An HE 20 MHz PPDU at MCS 0 with one user over two symbols, with a pause of 40 to 41 or 45 to 47 cycles between them, gives a first record 92 to 94 cycles after the last beat, where the latency table gives 91. The user count then comes back to the soft-bit buffer while the last symbol arrives. The interface states this as a rule (Latency) with up to 3 cycles more, and the `latency` run checks it. Whether the buffer should instead keep the table in this case is open.
- The trace bus's first register stage is not along the north edge, as the specification's floorplan places it, since `flow/trace_place.tcl` cost hold at the ingress ports in trials on run 12's netlist ([runs/trace_placement.rst](runs/trace_placement.rst)).
- The combiner's lanes above `cb_count` are forced by `make lanes`, a check of its own outside the bench, since the bench may not reach inside the design.
- `flow/off_access.py` does not test block pins.

### Scripts outside the build

These stay in the tree for work that the current layout does not use. None runs in `make signoff` or in CI.

| script | target | purpose | last run |
|---|---|---|---|
| `flow/off_access.py`, `flow/route_steps.tcl` | `make route-steps` | continues a cut route in the router's single-step mode, after destroying the wires of nets that reach a pin away from all its access points ([runs/route_steps.rst](runs/route_steps.rst)) | commit ba25923, run 15 |
| `flow/route_cut.tcl` | `make route-cut` | takes the snapshot of a stopped route as the routed database | commit 6623363, run 13 |
| `flow/detail_route.tcl` with `DRT_FROM` | `make route-more` | continues a route from its own database | commit 1400c67, run 12 (stopped with DRT-1231) |
| `flow/clock_eco.tcl` | `make clock-eco` | the clock slew ECO on another database (`CLOCK_ECO_FROM`, `CLOCK_ECO_TO`); the same script runs inside `make cts` | commit 75fc479 |
| `flow/trace_place.tcl` | `TRACE_PLACE=1` | places both trace bus stages under their pins before global placement; off, since it costs hold at the ingress ports ([runs/trace_placement.rst](runs/trace_placement.rst)) | commit 75fc479, on run 12's netlist |
| `scripts/trace_layers.tcl`, `scripts/read_path_slack.tcl` | `make read-path-slack` | layers of the trace bus's input nets; slack of each edge of the soft-bit buffer's read | commits 6bac99b and dc6a1a0, on run 12 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/sigx.sv` |
| `tb/` | the testbench `sigx_tb` and simulation models of the three macros and the clock-gate cell |
| `model/` | the reference model and the case generator |
| `tests/cases/` | stimulus and expected results of every bench run, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | kit script, synthesis settings and the Tcl stages after synthesis |
| `scripts/` | own checks, cell counts, layout picture, views check |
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
make route final gds   # global and detailed routing, final database, stream-out
DRT_ITERATIONS=0 ANTENNA_ROUNDS=0 make route   # the router's first iteration only (run 17)
make views         # hand-off views: GDS, LEF abstract, netlist, SDC, Liberty and SPEF at each corner
make views-check   # each view read back by the tool that uses it
make signoff       # every stage, the views, the whole signoff run and the project's own checks
make cell-counts   # cells per unit after synthesis and placement
make clock-report  # insertion delay and skew at the port registers and macros (CLOCK_DB=...)
make check-macro-clocks   # each macro clock pin on the tree of its placed net (MACRO_CLOCK_DB=...)
make scan-chains scan-shift check-slvt xcheck lanes   # own checks (SCAN_DB=..., SCAN_NETLIST=...)
make wire-ends     # the final stage's wire-end step alone, on a final database written without it
make cases         # regenerate tests/cases from the model
```

Detailed routing needs about 42 GB of memory on 12 threads (with jemalloc, which the route stage takes where the machine has it); on a smaller machine, add swap before `make route`. The test command is `make test`. CI (`.ci/run`) runs it on every landing, then the flow through global placement and scan stitching, `signoff run --early` on the stitched database, the floorplan check with its self-test on a broken copy, the unknown-state check with its self-test, the undefined-lane check (`make lanes`) with its self-test, the scan scripts on a small hand-written case with their self-tests, the SLVT check's self-test, the withdrawn-shape check with its self-test and the macro clock check's self-test. A run of `.ci/run` on a clean clone of commit 78b08ef passed its 15 steps with 8 cores.
