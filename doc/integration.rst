Integration notes
=================

sigx is one hard macro with three clock inputs, two resets and five interfaces. This page collects what the top level must provide and what it gets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - port
     - edge
     - requirement
   * - ``core_clk``
     - west
     - 1.0 GHz; sets the ingress and record timing
   * - ``cap_clk``
     - north
     - 800 MHz; clocks only the two trace stages
   * - ``fab_clk``
     - north
     - 250 MHz; clocks the AHB-Lite slave
   * - ``core_rst_n``
     - west
     - asynchronous, active low, any length of at least two ``core_clk`` cycles
   * - ``ahb_hresetn``
     - north
     - active low, asserted and released synchronously to ``fab_clk``, timed as an AHB input

The three clocks are asynchronous to each other. No other clock relation is assumed.

Each reset acts on its own domain alone (:doc:`interface`, Resets). A core reset clears every queue, decoder and record and holds ``ing_tready`` and ``rec_tvalid`` low, while the AHB registers keep their values. A fabric reset returns the registers to their reset values and leaves the core decoding with its last configuration until the next handshake. Neither reset touches the trace bus, which has no reset.

Interface budgets
-----------------

Each figure is the input and output delay outside the block, counted from the mean clock arrival at the block's port registers. The block's own paths take the period less that delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - interface
     - clock
     - delay outside the block
     - note
   * - ``ing_*``
     - ``core_clk``
     - 400 ps in and out
     - west edge
   * - ``rec_*``
     - ``core_clk``
     - 500 ps in and out
     - east edge; the writer is farther away
   * - ``trace_*``
     - ``cap_clk``
     - 550 ps in and out
     - north in, south out, credits the other way
   * - ``ahb_*``
     - ``fab_clk``
     - 1.8 ns in and out
     - north edge
   * - ``scan_*``
     - ``core_clk``
     - 30% of the period in func, 3.0 ns in shift
     - south edge

Pins
----

Pins on the east and west edges are on M4 and pins on the north and south edges on M5, at least one track apart. The trace bus pins are spread evenly over the north and south edges in the same order. Signals use M1 to M7 inside the block, so the top level routes over it on no layer but to its pins.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - ports
     - place
   * - west, M4
     - ``ing_*``, ``core_rst_n``; ``core_clk``
     - at the height of the soft-buffer macro band; ``core_clk`` at mid-height
   * - east, M4
     - ``rec_*``
     - from the south edge of the core to the macro band
   * - north, M5
     - ``ahb_*``, ``fab_clk``; ``cap_clk``; ``trace_in_*``, ``trace_credit_out``
     - AHB on the east 40% of the edge; ``cap_clk`` at mid-width; trace bits spread over the whole edge
   * - south, M5
     - ``trace_out_*``, ``trace_credit_in``; ``scan_*``
     - trace bits below their north pins; scan pins between them

Power
-----

``VDD`` and ``VSS`` are pins on M9. The block's grid has rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch, narrow M7 straps at 10.8 um, and a power-only mesh of 1.6 um straps on M8 and M9 at a 10.8 um pitch, which the top level joins from above over 14 pins a net. The macros' M4 rails join M5 straps over them. The specification gives the block at most 3% static drop on each rail, and the top level's own drop adds to it, so the chip's budget must hold both. On the database that is handed off (run 17), sign-off measured a static drop of 2.18% on VDD and 1.94% on VSS with the workload's power (108.2 mW) and ideal supplies at the M9 pins. Both figures are estimates, since the macro powers rest on typical-only views.

Trace bus
---------

The trace bus (512 data and 16 sideband bits north to south, 8 credit bits south to north) passes through exactly two ``cap_clk`` register stages each way. These flops are in the block's netlist and are placed and timed with it. Each bit enters and leaves at the same x position on the north and south edges, so the neighbors can keep their bit order.

Test
----

In shift mode all three clocks run at 100 MHz with ``scan_mode`` held high. ``scan_en`` is high while the chains shift, and sign-off times it in shift mode against its 3.0 ns budget to the SE pins of the scan flops and the test enables of the clock gates. The 32 chains enter on ``scan_in`` and leave on ``scan_out`` at the south edge. ``scan_mode`` holds the core's synchronized reset inactive. Each chain holds 835 to 837 flops, and a chain changes clock domain only through a lockup latch (234 in all), in run 17's final database (``scripts/scan_chains.py``). Every flop's scan output is its inverted ``QN``, so a chain inverts at each flop. A chain starts and ends on ``core_clk`` flops.

Views
-----

``make views`` writes, from the final database: the GDS, a LEF abstract, the netlist, Liberty and SPEF at the slow and fast corners (one session a corner, so that the fast view never takes the slow corner's delays), and the SDC of both modes (``sigx_func.sdc``, ``sigx_shift.sdc``), each written out as plain constraints. The SDC of the views has no driving cell on the inputs, since the top level adds its own.

``make views-check`` reads each view back as it stands, in a session of its own: the LEF abstract with the kit's tech LEF and the netlist linked with the kit's LEF and Liberty in OpenROAD, each corner's Liberty in OpenSTA, each corner's SPEF and each mode's SDC in OpenROAD on the linked netlist, and the GDS in KLayout. It fails on a missing view, a read error, any warning other than a layout-only cell without timing, or a port, die size, pin layer or clock that differs from the netlist and floorplan, and ``make views-check-self-test`` must see it fail on a broken copy of each kind of view. On run 12's views every check passes. The shift-mode SDC is written out flat in a session of its own, since the project's constraints take the port budgets from the tree's arrivals through the sign-off tool's procs, which a top level does not have.
