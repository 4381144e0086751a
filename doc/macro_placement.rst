.. written by scripts/macro_table.py from 5_1_grt.odb (make macro-table)

Die 157.14 x 314.28 um. Places are the lower-left corners, in um.

.. list-table::
   :header-rows: 1
   :widths: 46 22 10 10 12

   * - instance
     - master
     - x
     - y
     - orientation
   * - ``u_softbuf.port.bank[0].sram.macro``
     - fakeram_256x128
     - 38.016
     - 114.480
     - R0
   * - ``u_softbuf.port.bank[1].sram.macro``
     - fakeram_256x128
     - 54.864
     - 114.480
     - MY
   * - ``u_softbuf.port.bank[2].sram.macro``
     - fakeram_256x128
     - 85.968
     - 114.480
     - R0
   * - ``u_softbuf.port.bank[3].sram.macro``
     - fakeram_256x128
     - 102.816
     - 114.480
     - MY
   * - ``u_records.u_queue_high.u_macro``
     - fakeram_256x64
     - 112.752
     - 34.560
     - MY
   * - ``u_records.u_queue_low.u_macro``
     - fakeram_256x64
     - 138.240
     - 34.560
     - R0
   * - ``g_decoder[0].u_viterbi.u_decisions.u_macro``
     - fakeregfile_128x64
     - 2.160
     - 200.880
     - MY
   * - ``g_decoder[1].u_viterbi.u_decisions.u_macro``
     - fakeregfile_128x64
     - 146.448
     - 200.880
     - R0
   * - ``g_decoder[2].u_viterbi.u_decisions.u_macro``
     - fakeregfile_128x64
     - 2.160
     - 77.760
     - MY
