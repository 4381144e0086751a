Trial synthesis and placement
=============================

Run 1 took the whole RTL of commit d6c4b3c, with four decoders, through ORFS synthesis at 1.0 GHz (CORNER WC, SYNTH_ARGS -noabc, hierarchical), the project's floorplan, power grid and scan swap, and placement with timing repair, on 8 threads. It measured the size of every unit for the choice of ``NUM_DECODERS`` and found the first long paths.

Cells per unit
--------------

From ``make cell-counts`` (runs/cell_counts.txt of that run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - synthesis
     - placed
     - plan
   * - soft-bit buffer
     - 79,181
     - 78,426
     - 4,000
   * - each of 4 decoders
     - 17,925 to 18,087
     - 17,063 to 17,190
     - 7,500
   * - combiner
     - 17,173
     - 15,970
     - 4,500
   * - RU map builder
     - 12,255
     - 11,792
     - 8,000
   * - retire
     - 5,065
     - 4,754
     - 500
   * - registers
     - 3,128
     - 2,775
     - 2,000
   * - record queue
     - 2,238
     - 2,236
     - 1,500
   * - trace stages
     - 2,144
     - 2,224
     - 1,100 flops
   * - parser
     - 1,686
     - 1,553
     - 1,000
   * - total
     - 195,215
     - 191,644
     - about 50,000

The buffer kept its 64 queue states (about 117 bits each) and its 128 slot-list entries in flops. ASAP7 has no enable flop, so every one of those bits also took a hold multiplexer and its share of a 64-way read multiplexer. With -noabc every unit maps to about twice the cells that Yosys with ABC gives (a decoder maps to 9,654 cells in a plain Yosys and ABC run).

Timing
------

.. code-block:: text

   worst slack max -411.45
   tns max -1212914.88

3,523 of 3,524 failing endpoints were in the buffer's dispatch. The worst path ran from the head queue register through about 50 buffer loads into a 64-entry lookup of the count state, some 15 levels of dispatch logic, and a fan-out to the per-slot table writes, 1,352 ps against 940 ps. The rest was the reset: ``u_reset_sync/stage2`` drives every core flop and missed ``rec_tvalid`` by 43 ps. The decoders passed by at least 36 ps, the RU map builder by 59 ps and the trace stages by 258 ps.

Decision
--------

The buffer was reworked (run 2): per-entry clock gates in place of hold multiplexers, and a queue's state read once per symbol into a register. No decoder count brings the design near 50,000 placed cells, so the rule of the plan gives the smallest count, three, provided the sustained rate holds. The bench gives 2,273 steps per 1,000 cycles with three decoders and 2,277 with four, because the combiner's read-out and not the decoders bounds the rate.

Not checked in this run: clock tree, hold, routing, IR drop and DRC.
