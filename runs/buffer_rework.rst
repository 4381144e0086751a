Placement after the buffer rework
=================================

Run 2 took commit ce48f27 (reworked soft-bit buffer, three decoders) through the same flow as run 1, on 8 threads: synthesis, floorplan, power grid, scan swap, global placement with the CI gate, and detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 1
     - run 2
   * - placed cells
     - 191,644
     - 169,546
   * - soft-bit buffer, placed cells
     - 78,426
     - 74,629
   * - die
     - 180.9 x 361.8 um
     - 172.8 x 345.6 um
   * - utilization at floorplan
     - 52.03%
     - 52.00%
   * - worst setup slack
     - -411 ps
     - -157 ps
   * - total negative slack
     - -1,213 ns
     - -2.2 ns
   * - SLVT share
     - 22.4%
     - 30.0%

The buffer's gated arrays cut its Yosys-and-ABC mapping from 62,700 to 37,400 cells, but the project's ORFS synthesis runs with -noabc, and there the unit fell only from 79,181 to 78,367 cells.

Worst paths
-----------

.. code-block:: text

   -157.4 u_softbuf/fill/fill_header[9] -> u_softbuf/fill/padding_r
   -140.8 u_softbuf/fill/fill_header[9] -> u_softbuf/fill/length_r[0]
    -89.6 u_reset_sync/stage2 -> u_softbuf/port/read_address[3]
    -51.6 u_reset_sync/stage2 -> u_softbuf/port/read_address[0]
     -4.5 g_decoder[2].u_viterbi/feed_step[2] -> g_decoder[2].u_viterbi/branch[13]

The buffer's block-length and padding decision still takes the whole header stage, and the synchronized reset still drives every core flop from one register. The decoder's step select (a 32-way choice of the row register's lanes into the branch-metric adders) misses by 4.5 ps.

Add-compare-select loop
-----------------------

Decoder 0, from the branch-metric registers to a path metric: 758.7 ps of arrival against 950.7 ps required, +192 ps. The path is the ``branch_first`` register, three buffers of its fan-out (220 ps), then the butterfly: the candidate adder, the modulo compare and the select, eleven gates, to ``metric[1]``. From path metric to path metric the slack is +321 ps.

Soft-buffer read path
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - edge
     - worst path
     - slack
   * - 0 to 1
     - ``u_softbuf/port/read_valid`` to ``bank[0]`` address pins (412 ps, two repeaters)
     - +547 ps
   * - 1 to 2
     - ``bank[3]`` read data (240 ps access) to the capture register
     - +680 ps
   * - 2 to 3
     - capture register ``row_bus[73]`` to decoder 0's row register
     - +689 ps
   * - 3 to 4
     - decoder 2's step select to its branch-metric register
     - -4.5 ps

Each edge of the four-cycle path except the last has more than half a cycle to spare with ideal clocks. The macro access time rests on the typical-only fakeram Liberty with a 10% derate, so the read-path figures are estimates.

Open after this run
-------------------

- Setup slack -157 ps against the trial-netlist bound of -50 ps (5% of the period): the buffer's header stage and the reset fan-out need RTL changes (a pipelined length decision and a reset register per unit).
- SLVT share 30.0% against at most 28%: repair used SLVT freely.
- Cells: 169,546 placed against about 50,000.
