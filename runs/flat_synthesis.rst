Flat synthesis (run 9)
======================

Run 8 synthesized 171,604 cells with every module kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``). Sign-off's size check allows 150,000 logic cells, and run 7's netlist held 158,460. With each module kept, ABC maps one module at a time, so a constant or an unused output never crosses a module boundary. The soft-bit buffer alone is built from five such modules, and its tables fed 64 nets of constants through inverters (the slew fault of run 7).

Synthesis settings
------------------

Each setting was tried on commit b84d43d with the flow's own synthesis (ORFS, Yosys 0.69, the slow-corner Liberty), one build folder per trial. Cells are Yosys's count after ``hilomap``, area includes the nine macros (7,865 um2).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - settings
     - cells
     - area (um2)
     - buffers
     - flops
   * - every module kept, ``-noabc`` (run 8)
     - 171,595
     - 29,575
     - 13,920
     - 26,230
   * - the 13 units kept, flat inside them, ``-noabc``
     - 125,644
     - 25,660
     - 9,866
     - 26,209
   * - the 13 units kept, ``-noabc``, ``ABC_AREA = 1``
     - 144,441
     - 26,768
     - not counted
     - not counted
   * - flat, ``-noabc`` (run 9)
     - 116,241
     - 24,549
     - 8,601
     - 26,128
   * - flat, Yosys's ``abc -fast`` left in
     - 118,185
     - 24,893
     - 9,164
     - not counted
   * - flat, ``-noabc``, ``ABC_AREA = 1``
     - 116,459
     - 24,002
     - 6,575
     - 26,104

Flat synthesis with ``-noabc`` and the speed script was taken. The area script saves 2% of area in the flat case, but it was not judged at placement, and with the units kept it gave 15% more cells. Of the 55,000 cells that flat synthesis saves, 46,000 come from flattening inside the units (the soft-bit buffer falls from 74,681 to 43,644) and 9,400 from crossing the units' own boundaries. No check or floorplan step needs the kept modules: sign-off reads the layout flat, the floorplan finds macros by master and name, and the SDC names leaf pins.

Flat names change three places. The SDC's synchronizer and held-register patterns now name ``u_regs.u_req_sync.stage1*/D`` and so on, the scan stitcher and ``scripts/scan_chains.py`` accept either separator, and the cell counts and the layout picture (``scripts/units.py``) give a cell without a unit in its name the unit of the cells it drives, else of those that drive it. With every name but the flops', clock gates' and macros' hidden, that rule put 99.4% of run 8's synthesized cells in their own unit.

.. code-block:: text

   signoff run signoff/sigx.toml --only size       (run 9's 1_synth.v)
   FAIL  size         2 of 3 items passed, 94 s
           fail pending/*: nothing fails under the pending row sigx:size: remove the row
   figures: synth_cells=1.1623e+05

The size row has been removed from ``signoff/pending``. The locked limit plans 100,000 cells where the requirements plan about 50,000, and 116,230 is still more than twice the requirements' estimate.

Cells per unit
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - unit
     - run 8
     - run 9
     - run 9 flops
     - run 9 logic
     - plan
   * - soft-bit buffer
     - 74,681
     - 43,279
     - 12,610
     - 36,766
     - 4,000
   * - each decoder
     - 17,817 to 18,034
     - 11,293 to 11,364
     - 1,324
     - 9,828 to 9,940
     - 7,500
   * - combiner
     - 17,226
     - 15,922
     - 2,335
     - 12,305
     - 4,500
   * - RU map
     - 12,337
     - 10,606
     - 4,146
     - 9,381
     - 8,000
   * - retire
     - 3,790
     - 3,661
     - 723
     - 3,002
     -
   * - registers
     - 3,111
     - 2,949
     - 657
     - 2,314
     -
   * - records
     - 2,238
     - 2,008
     - 394
     - 1,591
     -
   * - trace
     - 2,144
     - 2,144
     - 1,072
     - 1,072
     -
   * - parser
     - 1,658
     - 1,289
     - 129
     - 1,159
     -
   * - ingress
     - 487
     - 384
     - 88
     - 329
     -
   * - total
     - 171,595
     - 116,232
     - 26,128
     - 97,576
     - about 50,000

Logic is every cell but buffers, inverters, delay cells and ties. Run 8's column counts each kept module's cells. Run 9's column gives about 89,000 cells their unit by connectivity (``make cell-counts``).

The soft-bit buffer still holds 12,610 flops for its 64 queue states and slot lists, and the combiner 2,335 for its deinterleave store. No synthesis setting removes state, so the units' own rework remains.

Placement and clock tree
------------------------

Run 9 took commit 1ad9958 from synthesis through the clock tree on 8 threads. Global placement took 850 s, placement with repair 461 s, the tree 107 s and the repair after it 3,766 s (63 minutes, against 78 in run 8). The tie fold after global placement found nothing to fold: flat synthesis had already propagated the constants, and 292 ties are left after placement against 19,188 in run 4.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 8
     - run 9
   * - placed cells (ties)
     - about 186,000
     - 116,707 (292)
   * - setup at placement, before and after repair
     - -94.4 and +1.06 ps
     - -143.7 and -0.00 ps
   * - setup after the tree, before repair
     - -290.8 ps
     - -146.7 ps (a decoder's clock gate enable)
   * - setup after repair at the tree
     - -7.10 ps (TNS -12.7 ps)
     - -56.6 ps (TNS -3.30 ns)
   * - endpoints missing hold before repair
     - 4,757
     - 5,855 of 80,077 (4,147 scan inputs)
   * - hold buffers
     - not counted
     - 7,906
   * - hold after repair
     - +9.39 ps
     - -34.2 ps at one endpoint
   * - area after the tree
     - 34,771 um2, 60%
     - 29,694 um2, 63%
   * - macro clock pins on their own tree
     - 12 of 12
     - 12 of 12

On the clock-tree database, ``signoff --only rtl,equiv,gatesim`` passes all three: equiv 6 of 6 items (493 s), rtl 7 of 7 (1,224 s, 5 of 80,442 compare points in ``u_parser`` rest on random cycles) and gatesim 24 of 24 (960 s). The gate-level bench ran from a checkout of commit 1ad9958.

The setup misses after the tree are the ingress port paths. ``ing_tdata[1]`` reaches every bit of ``u_ingress.ib_data`` through the header check (the radio enable selected by the header's radio number), since the data register's enable was written as the output register's load, which waits on that check. The path holds 540 ps of logic and wire behind the 400 ps that the port budget leaves outside, and the ingress registers are clocked 68 ps ahead of the tree's mean arrival, which the budget counts from.

.. code-block:: text

   Startpoint: ing_tdata[1] (input port clocked by core_clk)
   Endpoint: u_ingress.ib_data[14]$_DFFE_PP_
     947.4  input external delay, from the tree's mean arrival
    1486.9  data arrival time (12 cells, two wires of 60 to 70 ps)
    1430.8  data required time (capture clock at 479.0 ps)
     -56.1  slack (VIOLATED)

A payload beat loads the data register exactly in the OPEN state, since no beat is taken during a replay, so the enable is now written without the load (commit 024b260, bench 12 of 12). Run 9 keeps the older RTL.

Global routing
--------------

Global routing (2,458 s, 5.1 GB) ended with no overflow on any layer (30.9% of the resources used, 1,378,429 um of wire). Setup on the global-route wires read -118.8 ps before repair (1,023 endpoints, the worst in the soft-bit buffer's dispatch) and -37.1 ps after it, with 64 endpoints left. Hold repair then inserted 326 cells and left every endpoint met (+10.0 ps). The placement estimate after repair shows no slew or capacitance miss, where run 8 showed 4,737. The worst setup paths are the 64 ingress data bits of the previous section, at -39.2 ps (TNS -1.68 ns) after hold repair.

Run 10
------

Run 10 took commit 024b260, with the RU map's multiple-RU codes and the ingress enable rewritten, through placement on 4 threads. Its synthesized cells hold 17,708 um2 (864 um2 more than run 9, most of it in the RU map's wider contexts), which gives a die of 159.84 x 319.68 um. Setup at placement was -39.6 ps before repair and -4.8 ps after it, on a decoder's add-compare-select paths. The run was stopped in the repair after the tree, to give run 9's router the machine.

Detailed routing
----------------

Run 9's router started on 11 threads with two iterations (``DRT_ITERATIONS = 1``) and no antenna rounds. Its first iteration reported 11,448 violations at 30% (16 minutes), 20,700 at 60%, 28,151 at 80% (72 minutes, 42 GB) and the same at 90% (86 minutes, 42.3 GB, with the swap file in use). It had not ended when this record was written, so run 9 has no routed database, final stage or GDS. A synthesis of the newer RTL, started by mistake in the same build folder at 18:24, ran for 14 minutes beside the router and replaced the synthesis to scan databases there; run 9's later databases were not touched.

Run 10's repair after the tree, on 4 threads, took setup from -86.8 ps to -10.6 ps (a retire register), so the ingress paths no longer lead. Its hold repair was still running at this point.

Open after this run
-------------------

- A route of the flat netlist to the end, then the final stage with the ECO, GDS, views and a whole sign-off run, now on run 10's RTL.
- The router needs about 42 GB at 90% of its first iteration, which leaves no room on this machine for other work beside it.
- The soft-bit buffer (43,279 cells), the decoders and the combiner are still over their planned budgets; no synthesis setting removes their state.
