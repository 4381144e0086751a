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

Interface budgets
-----------------

The block's port timing counts from the mean clock arrival at the registers of each interface, and the top level owns the rest of each period.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - interface
     - clock
     - budget inside the block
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

Trace bus
---------

The trace bus (512 data and 16 sideband bits north to south, 8 credit bits south to north) passes through exactly two ``cap_clk`` register stages each way. These flops are in the block's netlist and are placed and timed with it. Each bit enters and leaves at the same x position on the north and south edges, so the neighbors can keep their bit order.

Test
----

In shift mode all three clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high. The 32 chains enter on ``scan_in`` and leave on ``scan_out`` at the south edge. ``scan_mode`` holds the core's synchronized reset inactive.
