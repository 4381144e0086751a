Clock slew at the typical corner
================================

The requirements bound clock slew at 60 ps at TT. Run 7's whole sign-off run found 34 of 26,611 clock pins
over it on extracted wires (worst 87.89 ps). Run 12 has no routed database yet, so its tree was read on
the global-route estimate.

Run 12's global-route database (commit 10759e4), TT libraries only, ``estimate_parasitics -global_routing``:

- register and macro clock pins: 27,013, of which 14 over 60 ps; worst 85.30 ps at
  ``u_combine.pair_last`` (SDFHx1), on ``clknet_5_5__leaf_core_clk_regs``
- input pins on the tree's nets (``clknet_*``): 34,665, of which 107 over 60 ps on 14 nets

The cause is the same on each net: a branch or leaf driver stands 30 to 60 um from a group of its loads.
``clkbuf_5_5__f_core_clk_regs`` (BUFx12 at 16.1, 112.1 um) drives eleven leaf buffers at y = 142 to
169 um and one register; its own output slew is 11.8 ps and its loads see 85 to 151 ps. The fill
header's leaf buffer (73.1, 139.6 um) drives twelve registers at x = 15 to 33 um, y = 167 to 176 um
(62.9 to 68.9 ps). The clock ports are also driven by the constraints' BUFx2, so the root nets of
``core_clk`` and ``cap_clk`` have slow edges where the port stands far from the root buffer.

Trial ECO (``flow/clock_eco.tcl`` on a copy of that database, ``make clock-eco``)
---------------------------------------------------------------------------------

Each clock net with a load over 52 ps (8 ps under the limit) gets a BUFx12 at the centre of each group of
its slow loads (groups of loads within 20 um of each other; a single far load gets the buffer halfway),
and the rounds repeat on the nets the buffers make, with legalization and a new global route between
rounds.

.. list-table::
   :header-rows: 1

   * - round
     - clock pins over 52 ps
     - worst (ps)
     - buffers added
   * - 1
     - 138
     - 150.77
     - 32
   * - 2
     - 6
     - 76.55
     - 6
   * - 3
     - 4
     - 61.29
     - 2
   * - 4
     - 0
     - 51.26
     - 0

The 40 buffers add a stage to some branches and not to the others, and timing on the same estimate
(flow SDC, slow and fast corners) went from setup -0.67 ps (TNS -0.94 ps) and hold +10.0 ps to setup
-36.15 ps (TNS -323.7 ps, ``u_softbuf.count.header_odd``) and hold -35.40 ps (TNS -221.0 ps, mostly scan
inputs in ``g_decoder[2]`` and ``u_rumap``). The ECO is therefore not part of the flow. The slew is to be
read on extracted wires of the routed database first; the lasting fix is in the tree (the branch drivers'
places and the clock ports' driving cell), in a run that builds the tree again and repairs timing after it.
