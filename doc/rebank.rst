Memory rebank
=============

The memory release withdrew the 256x256 single-port shape that the soft-bit buffer had been planned on (two macros, 131,072 bits, double-buffered). The buffer is now four 256x128 single-port macros, addressed together, so a buffer row of 512 bits still comes from one address. The decision memories (four 128x64 two-clock register files, one per decoder) and the record queue (two 256x64 macros, 256 records) are unchanged. The kit script removes every view of the withdrawn shape from the run-time copy of the platform, so an instance of it fails synthesis with an unknown module. ``make check-withdrawn`` links the synthesized netlist against that copy and fails on any unknown module or any mention of the shape. Its self-test, a hand-written netlist with one instance of the shape (``tests/cases/withdrawn_shape.v``), must fail the same check. Both run in CI.

Macro placement
---------------

The four buffer macros form one band at mid-height in two back-to-back pairs. The west pair has its pins on the west and centre channels, and the east pair on the centre and east channels, so each macro's M4 pins face logic. The row address register, the write row register and the capture register sit in the three channels, and the broadcast bus runs north and south from the centre to the decoders.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - macro
     - orientation
     - place
   * - buffer banks 0 and 2
     - R0
     - west macro of each pair, pins facing the west and the centre channel
   * - buffer banks 1 and 3
     - MY
     - east macro of each pair, pins facing the centre and the east channel
   * - decision memories
     - MY (west), R0 (east)
     - at the die edge beside their decoders, west and east above the band and west below it (with four decoders, east below too), pins facing the core
   * - record queue
     - MY and R0
     - a facing pair in the south-east, below the east decision memory and near the record port on the east edge, pins on a shared 8.6 um channel

The band sits at mid-height so that the broadcast bus reaches decoders above and below it over the same distance. Each decision memory stands beside its decoder's add-compare-select array, which writes one row of decisions every step. The record queue takes the corner nearest the ``rec_*`` pins, which the floorplan puts on the east edge below the band.

The places below are those of run 12 (die 155.52 x 311.04 um, commit 10759e4). The macros are placed by ``flow/floorplan.tcl`` and stay fixed through every later stage.

.. include:: macro_placement.rst

Read latency
------------

The plan kept the read at four cycles from the registered row address to the decoders' branch-metric registers, without write contention. The RTL keeps exactly four: row address register, macro address latch, capture register, the decoder's row register and its branch-metric registers. An assertion checks the four-cycle path in every simulation, and the ``latency`` bench run measures it at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - plan
     - measured
   * - soft-buffer read path, cycles
     - at most 4
     - 4 (``latency`` run on RTL and, in sign-off's gatesim, on run 12's final netlist, ``FIGURE soft_read_latency_cycles``)
   * - lone block, last ingress beat to first record, cycles
     - not planned
     - 91 (``latency`` run on RTL)

Slack of each edge, from ``make read-path-slack`` (``scripts/read_path_slack.tcl``) on run 12's final database with its extracted wires (``READ_PATH_SPEF=build/flow``), the func constraints, setup at SS and hold at FF. The route under it was cut after the router's fourth iteration (runs, Run 12 to a final database). The figures are estimates, since the banks have only a typical-corner Liberty view (derated 10% either way in the constraints). On global-route wires the same edges gave 403.0, 628.3, 510.0 and 264.4 ps of setup and 94.2, 77.4, 10.7 and 29.3 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - edge
     - path
     - setup at SS, ps (estimate)
     - hold at FF, ps (estimate)
   * - 1
     - row address register to the banks' address pins
     - 437.5
     - 89.3
   * - 2
     - banks' read data to the capture register
     - 613.9
     - 79.5
   * - 3
     - capture register to the decoders' row registers
     - 485.1
     - 7.2
   * - 4
     - row registers to the branch-metric registers
     - 290.2
     - 30.7
