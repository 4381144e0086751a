# sigx

sigx is the HE-SIG-B and EHT-SIG user-field extractor of a Wi-Fi 7 OFDMA protocol analyzer. It takes the soft bits of eight radio front ends over AXI4-Stream, adds the duplicate copies of each content channel, deinterleaves and depunctures them, decodes each encoding block with a bank of Viterbi decoders, checks each block's CRC, maps every user field to its resource unit, MU-MIMO position and station ID, and sends one 128-bit record per user field. A 528-bit trace bus passes through it with two register stages. It is one flat block on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![placed layout](runs/layout_place.png)

Placed layout of run 2 (172.8 x 345.6 um, commit ce48f27): soft-bit buffer macros in blue, decision memories in green, record queue in purple, standard-cell density in orange, M8 and M9 power straps in grey.

The specification is in [doc/](doc/specification.rst), with the port-level interface in [doc/interface.rst](doc/interface.rst).

## Status

Not signed off. The design is at the trial-netlist milestone: the whole RTL at full size passes its testbench, and the flow runs through placement. No clock tree, routing or GDS exists yet, and no whole `signoff` run has been made.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, `workload` | at least 1,700 steps per 1,000 cycles | 2,273 | bench on RTL |
| soft-buffer read latency, `latency` | at most 4 cycles | 4 | bench on RTL |
| bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%), control passes | `signoff run --only mutants` |
| placed cells | about 50,000 | 169,546 | run 2 |
| utilization at floorplan | 52% | 52.0% | run 2 |
| outline | twice as tall as wide | 172.8 x 345.6 um | run 2 |
| core setup slack at placement, slow corner | at least -50 ps | -157 ps | run 2 |
| SLVT share | at most 28% of cells | 30.0% | run 2 |
| signal layers | M1 to M7 | M2 to M7 set for routing estimates | run 2 |

Bench figures come from the commit that carries this README; run 1 is commit d6c4b3c and run 2 commit ce48f27 ([runs/runs.rst](runs/runs.rst)). The decoder count is 3 (nine SRAMs): no decoder count brings the design near 50,000 cells, and three decoders sustain the rate.

Closed: specification and review table, reference model and case generator, full RTL, self-checking testbench with twelve runs, constraints for both modes, the kit script, and the flow through placement with its CI gate and floorplan check.

Open, each listed in [signoff/pending](signoff/pending) or below:

- The design is more than three times its planned size. The soft-bit buffer holds its 64 queue states and 128 slot lists in flip-flops (74,629 placed cells against a plan of 4,000), each decoder maps to about 17,000 cells against 7,500 and the combiner to 16,100 against 4,500. Synthesis runs with -noabc, which roughly doubles every unit's count against a mapping with ABC.
- Placed setup slack is -157 ps, in the buffer's block-length decision and the core reset's fan-out; the trial-netlist bound is -50 ps (5% of the period).
- SLVT is 30.0% of cells after placement, over the 28% limit.
- Mutants: 25 of 30 caught over all modules (83%, 85% needed); the control-logic draw passes.
- EHT multiple-RU (MRU) allocation codes are not resolved: a content channel that uses one is reported as a lost common field (doc/formats.rst, EHT subfields).
- Scan chains are not stitched (the flops are swapped to scan flops and their scan inputs tied low), and the scan shift simulation does not exist yet.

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
make test          # cases reproduce, then signoff: lock, design, bench, mutants
make ci-flow       # kit, synthesis, floorplan, power grid, scan swap, global placement, flow gate
make place         # detailed placement and the placed timing report
make cell-counts   # cells per unit after synthesis and placement
make cases         # regenerate tests/cases from the model
```

The test command is `make test`. CI (`.ci/run`) runs it on every landing, then the flow through global placement, `signoff run --early` on the placed database, and the floorplan check with its self-test on a broken copy.
