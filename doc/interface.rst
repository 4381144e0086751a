Interface
=========

sigx is seen through five interfaces: the soft-bit ingress, the record egress, the trace bus pass-through, the AHB-Lite configuration port and the scan port. This document gives everything that is visible at them, and it is the reference from which the testbench and the reference model are written. The SIG field layouts and the decoding rules that turn soft bits into records are in :doc:`formats`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``ing_tdata``
     - in
     - 64
     - core_clk
     - ingress beat: a header or sixteen 4-bit soft bits
   * - ``ing_tuser``
     - in
     - 1
     - core_clk
     - the beat is a header
   * - ``ing_tvalid``
     - in
     - 1
     - core_clk
     - ingress beat valid
   * - ``ing_tready``
     - out
     - 1
     - core_clk
     - ingress beat accepted when high with ``ing_tvalid``
   * - ``ing_tlast``
     - in
     - 1
     - core_clk
     - last beat of a packet
   * - ``rec_tdata``
     - out
     - 128
     - core_clk
     - allocation record
   * - ``rec_tvalid``
     - out
     - 1
     - core_clk
     - record valid
   * - ``rec_tready``
     - in
     - 1
     - core_clk
     - record taken when high with ``rec_tvalid``
   * - ``rec_tlast``
     - out
     - 1
     - core_clk
     - last record of a content channel of one PPDU
   * - ``cap_clk``
     - in
     - 1
     -
     - capture clock, 800 MHz
   * - ``trace_in_data``
     - in
     - 512
     - cap_clk
     - trace bus data from the north neighbor
   * - ``trace_in_side``
     - in
     - 16
     - cap_clk
     - trace bus sideband from the north neighbor
   * - ``trace_out_data``
     - out
     - 512
     - cap_clk
     - trace bus data to the south neighbor
   * - ``trace_out_side``
     - out
     - 16
     - cap_clk
     - trace bus sideband to the south neighbor
   * - ``trace_credit_in``
     - in
     - 8
     - cap_clk
     - credit return from the south neighbor
   * - ``trace_credit_out``
     - out
     - 8
     - cap_clk
     - credit return to the north neighbor
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 250 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - fab_clk
     - AHB reset, active low, asserted and released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     - core_clk
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 32
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - core_clk
     - scan chain outputs

Both AXI4-Stream ports follow the AXI4-Stream handshake: a transfer takes place at a rising edge of ``core_clk`` where valid and ready are both high, and a source never withdraws valid or changes data before the transfer. ``ing_tready`` may change at any edge. The ``ing_tkeep``, ``ing_tstrb``, ``ing_tid`` and ``ing_tdest`` signals of the protocol are not used: every beat carries all 64 bits.

Soft-bit ingress
----------------

A packet is one header beat (``ing_tuser`` high) followed by its payload beats (``ing_tuser`` low), the last of which has ``ing_tlast`` high. One packet carries one copy of one 20 MHz content channel of one SIG symbol of one radio.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 2:0
     - radio
     - radio front end, 0 to 7
   * - 3
     - format
     - 0 HE-SIG-B, 1 EHT-SIG
   * - 6:4
     - bandwidth
     - 0 20 MHz, 1 40 MHz, 2 80 MHz, 3 160 MHz, 4 320 MHz
   * - 8:7
     - mode
     - HE: 0 OFDMA, 1 SIG-B compression (full-bandwidth MU-MIMO). EHT: 0 OFDMA, 1 SU, 2 non-OFDMA MU-MIMO
   * - 11:9
     - content channel
     - content channel number, 0 to 7 (:doc:`formats`, Content channels)
   * - 12
     - last copy
     - this packet is the last copy of its content channel in this symbol
   * - 17:13
     - symbol
     - SIG symbol index, 0 to 31
   * - 18
     - last symbol
     - this is the last SIG symbol of the PPDU
   * - 22:19
     - MCS
     - HE-SIG-B MCS 0 to 5, or EHT-SIG MCS 0, 1, 3 or 15
   * - 23
     - DCM
     - HE-SIG-B dual carrier modulation; 0 for EHT
   * - 26:24
     - user count
     - number of MU-MIMO users less one, from HE-SIG-A; read only under HE SIG-B compression
   * - 31:27
     - reserved
     - ignored
   * - 63:32
     - time stamp
     - PPDU time stamp, the same in every packet of one PPDU

A header is valid when all of the following hold. Any other header is dropped with its payload and counted in ``PKT_HDR_ERR``.

- bandwidth is 0 to 3 for HE and 0 to 4 for EHT;
- mode is 0 or 1 for HE and 0 to 2 for EHT;
- the content channel exists for that format, bandwidth and mode (:doc:`formats`);
- MCS is 0 to 5 for HE, or one of 0, 1, 3 and 15 for EHT;
- DCM is 0 for EHT, and for HE only set with MCS 0, 1, 3 or 4.

Payload beats
~~~~~~~~~~~~~

A packet holds N\ :sub:`SB` = 52 x N\ :sub:`BPSCS` soft bits (52, 104, 208 or 312), in the order in which the coded bits were mapped to the data subcarriers of the 20 MHz channel (subcarrier by subcarrier, the bits of one subcarrier in bit order). Soft bit j is in beat floor(j / 16), bits 4 (j mod 16) + 3 to 4 (j mod 16). The packet therefore has ceil(N\ :sub:`SB` / 16) payload beats (4, 7, 13 or 20), and the unused soft bits of the last beat are ignored.

Each soft bit is a 4-bit two's complement value from -8 to +7. A positive value means that the coded bit is more likely a 1, a negative value a 0, and zero carries no information.

Packet checks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - header valid, exact payload length, ``ing_tlast`` on the last payload beat
     - accepted, counted in ``PKT_ACCEPTED``
   * - ``ing_tlast`` on an earlier beat, including the header
     - packet dropped, counted in ``PKT_LEN_ERR``
   * - no ``ing_tlast`` on the last expected payload beat
     - packet dropped, counted in ``PKT_LEN_ERR``; the beats after it are a run of stray beats (next row)
   * - a header arrives before the packet is complete
     - open packet dropped, counted in ``PKT_LEN_ERR``, the new header starts a packet
   * - payload beats with no packet open (after a reset, or after a long packet)
     - discarded; each run of such beats, which lasts until the next header whatever ``ing_tlast`` says, counts once in ``PKT_LEN_ERR`` and leaves an open copy sum untouched
   * - header invalid
     - every beat up to the next header dropped whatever ``ing_tlast`` says, and counted once in ``PKT_HDR_ERR`` whatever ``CTRL`` and ``RADIO_EN`` say
   * - ``CTRL.ENABLE`` is 0, or the radio's bit of ``RADIO_EN`` is 0
     - every beat up to the next header taken and dropped without a length check, counted once in ``PKT_DISABLED`` and not in ``PKT_ACCEPTED``

Ingress always resynchronizes on the next beat with ``ing_tuser`` high.

Copy combining
~~~~~~~~~~~~~~

The copies of one content channel arrive back to back, and only the copy whose header has last copy set closes the sum. A copy sum is open from its first packet to its last copy. Its soft bits are added position by position, saturating at -31 and +31 after each addition. The identity of a packet is its header without the last-copy bit and the reserved bits.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - accepted packet with the identity of the open sum
     - added to the sum
   * - accepted packet whose identity differs from the open sum (radio, content channel, symbol, time stamp or any other field)
     - open sum discarded and counted in ``COPY_DROP``, the packet starts a new sum
   * - packet dropped for its length while a sum is open
     - open sum discarded and counted in ``COPY_DROP``
   * - packet dropped for an invalid header or by the configuration
     - the open sum is not touched
   * - packet dropped for its length with no sum open
     - nothing more; ``COPY_DROP`` does not count
   * - last copy accepted
     - sum closed and passed on as one symbol of its content channel

Symbol sequence
~~~~~~~~~~~~~~~

Each pair of radio and content channel has its own queue. A queue takes closed symbols in order and slices them into encoding blocks (:doc:`formats`, Encoding blocks).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - queue idle, symbol 0
     - a new PPDU starts on the queue
   * - queue idle, any other symbol
     - symbol dropped, counted in ``SEQ_DROP``
   * - PPDU open, symbol index one more than the last, same time stamp, format, bandwidth, mode, MCS and DCM
     - symbol appended
   * - PPDU open, symbol 0
     - the open PPDU ends early (:doc:`formats`, Encoding blocks): a partly filled user block whose length waits on the user-field count is kept as a candidate, any other partly filled block is dropped and counted in ``BLK_UNFINISHED`` unless it lies in the padding, and the new PPDU starts
   * - PPDU open, any other symbol
     - the open PPDU ends as above, the symbol is dropped and counted in ``SEQ_DROP``, and the queue is idle until its next symbol 0
   * - last symbol appended
     - the PPDU is closed and the queue is idle; a partly filled block is kept as a candidate (:doc:`formats`, Encoding blocks)

Blocks that are complete, or kept as candidates, when their PPDU ends are never dropped by a later PPDU: they are decoded or freed by the user-field count of their own PPDU.

Records
-------

Every user field of every PPDU gives one record. A content channel whose common blocks all arrived and whose common field fails its CRC gives one lost-common record and no user records. Each record is one transfer of 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - 127:96
     - time stamp
     - PPDU time stamp from the ingress header
   * - 95:93
     - radio
     - from the header
   * - 92
     - format
     - from the header
   * - 91:89
     - bandwidth
     - from the header
   * - 88:87
     - mode
     - from the header
   * - 86:84
     - content channel
     - from the header
   * - 83
     - kind
     - 0 user field, 1 lost common field
   * - 82
     - CRC good
     - the CRC of the encoding block that holds the user field passed; 0 in a lost-common record
   * - 81:75
     - user index
     - position of the user field in its content channel, from 0
   * - 74:71
     - RU size
     - :doc:`formats`, RU size codes (0 to 7 RUs, 8 and up multiple RUs)
   * - 70:63
     - RU index
     - RU or MRU index within the PPDU bandwidth, from 1, numbered as in :doc:`formats`
   * - 62:60
     - MU-MIMO position
     - position of the user among the user fields of its RU or MRU
   * - 59
     - MU-MIMO
     - the RU has more than one user field
   * - 58:56
     - RU users
     - number of user fields of the RU less one
   * - 55:45
     - station ID
     - STA-ID, user field bits B0 to B10
   * - 44:23
     - user field
     - the user field as decoded, B0 in bit 23; HE user fields fill bits 43:23 and bit 44 is 0
   * - 22:0
     - reserved
     - 0

In a lost-common record, bits 81:23 are 0. ``rec_tlast`` is high on the last record of a content channel of one PPDU: the record of its last user field, or its lost-common record. With ``CTRL.CRC_RECORDS`` at 0 the record of a user field whose block failed its CRC is not sent, and if that is the last user field, no record of that content channel carries ``rec_tlast``.

Record order
~~~~~~~~~~~~

Records of one content channel of one PPDU leave in user-field order, and the PPDUs of one queue leave in arrival order. Records of different queues interleave in an order that depends on decoder timing and is free: a checker must compare each queue's records as its own ordered list.

A full record queue (256 records) stops the decoders, and in turn the soft-bit buffer and ingress, so no record is ever lost while ``rec_tready`` is low.

``rec_tvalid`` may be low between queued records. After a stall the queue sends about two records every four to six cycles.

Trace bus
---------

``trace_in_data`` and ``trace_in_side`` appear on ``trace_out_data`` and ``trace_out_side`` exactly two ``cap_clk`` edges later, and ``trace_credit_in`` appears on ``trace_credit_out`` two edges later. The trace stages have no reset and nothing else drives them, so their latency holds through every reset of the core and fabric domains and through any state of the other ports.

Configuration registers
-----------------------

The AHB-Lite port is a zero-wait-state slave. ``ahb_hreadyout`` is always high and ``ahb_hresp`` is always OKAY. A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only ``ahb_haddr[7:2]`` is decoded, every access is taken as a 32-bit word whatever ``ahb_hsize`` says, and ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. A write takes ``ahb_hwdata`` in the cycle after its address phase. Unmapped addresses read as zero and ignore writes. Bits outside the fields of the table read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53494758
     - identification
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000003
     - [0] ENABLE: packets are accepted for decoding. [1] CRC_RECORDS: user fields of blocks that fail their CRC give records (with CRC good 0); when 0 such user fields give no record
   * - 0x08
     - ``RADIO_EN``
     - RW
     - 0x000000FF
     - [7:0] one bit per radio: its packets are accepted for decoding
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - [0] CORE_READY: the core is out of reset and has taken its configuration since, and a later write to ``CTRL`` or ``RADIO_EN`` does not clear it. [15:8] FREE_SLOTS: free slots of the soft-bit pool, 0 to 128, and 128 whenever no PPDU is open and every block has been decided. [31:16] SNAPSHOTS: number of snapshots copied to the fabric side, wrapping, and cleared by a fabric reset only
   * - 0x10
     - ``PKT_ACCEPTED``
     - RO
     - 0
     - [15:0] packets accepted
   * - 0x14
     - ``PKT_HDR_ERR``
     - RO
     - 0
     - [15:0] packets dropped for an invalid header
   * - 0x18
     - ``PKT_LEN_ERR``
     - RO
     - 0
     - [15:0] packets dropped for their length, and runs of stray payload beats
   * - 0x1C
     - ``PKT_DISABLED``
     - RO
     - 0
     - [15:0] packets dropped by ``CTRL.ENABLE`` or ``RADIO_EN``
   * - 0x20
     - ``COPY_DROP``
     - RO
     - 0
     - [15:0] copy sums discarded before their last copy
   * - 0x24
     - ``SEQ_DROP``
     - RO
     - 0
     - [15:0] symbols dropped by the symbol sequence rule
   * - 0x28
     - ``BLK_UNFINISHED``
     - RO
     - 0
     - [15:0] blocks dropped unfinished
   * - 0x2C
     - ``CRC_FAIL_COMMON``
     - RO
     - 0
     - [15:0] common encoding blocks that failed their CRC
   * - 0x30
     - ``CRC_FAIL_USER``
     - RO
     - 0
     - [15:0] user encoding blocks that failed their CRC
   * - 0x34
     - ``BLK_DECODED``
     - RO
     - 0
     - [15:0] encoding blocks decoded
   * - 0x38
     - ``REC_SENT``
     - RO
     - 0
     - [15:0] records sent

The reset column gives each register's value after a fabric reset (Resets). The counters count in the core domain, wrap at 16 bits and are never cleared except by a core reset. The fabric side holds a snapshot of all counters and of ``STATUS``, taken at one core cycle, and a read returns the latest snapshot without waiting. A new snapshot is taken about every 12 ``fab_clk`` cycles while the core is out of reset (:doc:`specification`, Crossings). ``STATUS.SNAPSHOTS`` increments with each snapshot, so software can wait for a fresh one.

Configuration reaches the core by the same handshake. A write to ``CTRL`` or ``RADIO_EN`` takes effect in the core within 40 ``fab_clk`` cycles. A packet whose header is accepted before that is handled with the old value, and a packet is handled with one value from its header to its last beat. ``CRC_RECORDS`` applies to each user field when its record is made.

Access to a resource that the core is updating:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - read of a counter while the core counts
     - the value of the latest snapshot; all counters and ``STATUS`` in one snapshot belong to the same core cycle
   * - write to ``CTRL`` while a configuration transfer is in flight
     - the register takes the value at once; the core gets it with the next transfer
   * - read of ``CTRL`` or ``RADIO_EN`` after a write
     - the written value of its fields, in the next transfer

Latency
-------

The latency of a lone block is counted in ``core_clk`` cycles from the edge at which the last payload beat of its last packet is accepted to the first edge at which ``rec_tvalid`` is high with its first record. It holds for a design that is idle, with every decoder free and the record queue empty, and for a block whose user-field count is known when it completes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - stage
     - cycles
   * - ingress beat register
     - 1
   * - copy sum
     - 1
   * - deinterleave and depuncture, chunk k of 8 trellis steps
     - 2 + k, and 1 more with DCM
   * - row assembly and buffer write
     - 2
   * - block completion to the row address register
     - 3, and 3 - j more (none from j = 3 on) when the block's last symbol completes a row that an earlier symbol began, j being the chunk that completes that row
   * - soft-buffer read path: row address register to branch-metric registers
     - 4
   * - add-compare-select, L steps
     - L, and 5 more when L > 32
   * - traceback and bit reversal
     - L + 2
   * - retire
     - 1
   * - field parser and CRC
     - 2
   * - RU map
     - 4
   * - record formatter and record queue
     - 4

Here L is the block's length in trellis steps and k is the chunk that holds the block's last trellis step within its symbol (k = floor(s / 8) for the last step s, counted from 0 in the symbol's steps). The lone block of the ``latency`` run is the single 31-step user block of an HE 20 MHz PPDU under SIG-B compression with one user at MCS 1, in one symbol sent once: k = 3 and L = 31, so the total is 1 + 1 + 5 + 2 + 3 + 4 + 31 + 33 + 1 + 2 + 4 + 4 = 91 cycles.

A DCM beat carries two interleaver columns and the copy sum takes one column a cycle, hence the extra cycle with DCM. A row that an earlier symbol left half full must be read back and merged before that row is written, since the macros have no write mask. The read-back takes three cycles from the symbol's first chunk, so it delays the rest of the symbol by 3 - j cycles, where j is the chunk that completes the row, and not at all from j = 3 on.

The read path takes exactly four cycles from the row address register, with the register loaded only once the read will not meet a write. A read that meets a buffer write waits before the row address register, at most 2 cycles.

The table counts on the block's user-field count being in the buffer's queue context before the block's last symbol arrives. The count comes back to the soft-bit buffer at edge C = E\ :sub:`c` + T\ :sub:`c` - 4, where E\ :sub:`c` is the edge at which the last payload beat of the symbol that completes the content channel's common block is accepted and T\ :sub:`c` is that block's total from the table. The buffer then refreshes the queue's context between two symbols, and the chunks of the queue's next symbol wait while the refresh passes, for up to 3 cycles. A count that comes back after the first chunk of a symbol has been taken is applied to that symbol one cycle late. With E the edge of the lone block's last payload beat and k its chunk as above:

- C at E - 2 or earlier: the table holds exactly;
- C from E - 1 to E + 5 + k (the edge at which chunk k is taken): the first record comes 0 to 3 cycles after the table's total;
- C after E + 5 + k: the count is not known when the block completes, and the table does not apply.

The ``latency`` run checks this rule on an HE 20 MHz PPDU at MCS 0 with one user in two symbols, with pauses of 45 and 40 cycles between the symbols (C at E + 1 and E + 6).

Throughput
----------

With traffic at the worst-case real rate (eight radios of 320 MHz EHT MU PPDUs at EHT-SIG MCS 3, one content-channel symbol every 62.5 cycles on average), ``ing_tready`` is never low for more than 32 consecutive cycles, and the records of every user field leave. With ``ing_tvalid`` held high on the same traffic, at least 1,700 trellis steps are retired per 1,000 cycles.

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` may be asserted at any time. The core domain enters reset at the second ``core_clk`` edge after the assertion is seen. ``ing_tready`` and ``rec_tvalid`` fall just after that edge, so a transfer at the first two edges that see the assertion still takes place, and a beat taken then is lost with the reset. The core leaves reset at the second edge after the release is seen. While the core is in reset, ``ing_tready`` and ``rec_tvalid`` are low and every queue, copy sum, slot, decoder, record and counter is cleared. Records in the record queue are lost. After reset the core takes the configuration from the fabric side by one handshake before it raises ``ing_tready`` (about 10 ``fab_clk`` cycles). The first beat that it accepts is taken as the start of a stream: a payload beat is stray, so ingress resynchronizes on the first header. While ``scan_mode`` is high the synchronized core reset is held inactive, so ``core_rst_n`` has no effect in test mode. The fabric registers keep their values through a core reset. No snapshot is taken while the core is in reset, so ``STATUS`` and the counters read the last snapshot from before the reset until the first snapshot after it. That snapshot is taken by the handshake that brings the configuration, and it reads 0 in every counter and in ``STATUS.CORE_READY``, and 128 in ``STATUS.FREE_SLOTS``. ``STATUS.CORE_READY`` reads 1 again from the next snapshot.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is sampled at ``fab_clk`` like any AHB input. While it is low the fabric registers hold their reset values, ``ahb_hreadyout`` is high and no transfer is taken. The first transfer after its release, in the first cycle in which ``ahb_hresetn`` is sampled high, is taken. A fabric reset does not reset the core. The core keeps decoding with its last configuration until the next handshake brings the reset values of ``CTRL`` and ``RADIO_EN``, and its counters keep counting. The fabric copies of the counters and ``STATUS.SNAPSHOTS`` read 0 until the next snapshot.

A handshake whose other side resets half-way is abandoned and started again: the side that stays out of reset waits until the other side's handshake signal is low, and the next transfer carries the current values. No half-written configuration or snapshot is ever used.

Trace bus
~~~~~~~~~

The trace bus has no reset, and neither reset affects it.
