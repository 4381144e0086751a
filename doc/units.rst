Units and their interfaces
==========================

Every unit runs on ``core_clk`` except ``sigx_regs`` (both ``fab_clk`` and ``core_clk``) and ``sigx_trace`` (``cap_clk``). Every core unit takes ``clk`` and a synchronous active-high ``rst`` from ``sigx_reset_sync``. Handshakes are valid and ready in the AXI sense: a transfer happens at an edge where both are high, and valid with its data stays until then. Buses are given MSB first, and every field below is packed in the order listed, the first field in the most significant bits.

Block metadata
--------------

Every encoding block carries a 62-bit record of where it came from, ``blk_meta``, from the soft-bit buffer to the RU map builder.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 61:59
     - radio
     - from the header
   * - 58:56
     - cc
     - content channel; the queue number is {radio, cc}
   * - 55
     - format
     - 0 HE, 1 EHT
   * - 54:52
     - bw
     - bandwidth code
   * - 51:50
     - mode
     - mode code
   * - 49:47
     - ucount
     - the header's user count field (HE compressed)
   * - 46:15
     - ts
     - time stamp
   * - 14:13
     - kind
     - 0 common block 1, 1 common block 2, 2 user block, 3 first block of EHT SU or non-OFDMA
   * - 12:7
     - index
     - user block number b within the PPDU's content channel, from 0; 0 for other kinds
   * - 6:0
     - length
     - length L in trellis steps, 13 to 64

Ingress to combiner
-------------------

``sigx_ingress`` checks headers and lengths (:doc:`interface`, Packet checks) and passes on the packets that it accepts, one transfer per beat.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``ib_valid``, ``ib_ready``
     - 1, 1
     - handshake; ``ib_ready`` low holds ``ing_tready`` low
   * - ``ib_kind``
     - 2
     - 0 header, 1 payload beat, 2 last payload beat of a good packet, 3 the packet ends and is dropped (data ignored)
   * - ``ib_data``
     - 64
     - header or payload beat
   * - ``ib_beat``
     - 5
     - payload beat number within the packet

A packet reaches the combiner as a header, payload beats, and either a last payload beat (kind 2) or a drop (kind 3). The drop may stand in place of a payload beat (a short or long packet), follow the last forwarded beat (a header that came early), or stand in place of the header (a valid, enabled header with ``ing_tlast``). Packets that fail the header check or that are disabled are not passed on.

Combiner to soft-bit buffer
---------------------------

``sigx_combine`` passes each closed copy sum as one symbol, in chunks of up to eight trellis steps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``cb_valid``, ``cb_ready``
     - 1, 1
     - handshake
   * - ``cb_hdr``
     - 64
     - the symbol's header (the last copy's), the same on every chunk of the symbol
   * - ``cb_steps``
     - 96
     - eight steps; step i in bits 12 i + 11 to 12 i, with soft bit A in the low six bits and B in the high six; each a two's complement value from -31 to +31
   * - ``cb_count``
     - 4
     - valid steps, 1 to 8, the lowest ones
   * - ``cb_first``, ``cb_last``
     - 1, 1
     - first and last chunk of the symbol

Chunk k holds steps 8 k to 8 k + 7 of the symbol. Only the last chunk of a symbol may hold fewer than eight steps. The steps at and above ``cb_count`` are undefined, and the buffer must ignore them.

Soft-bit buffer to decoders
---------------------------

``sigx_softbuf`` owns the slot pool, the queues and the read path. Each decoder d has its own control signals, and all share the row bus.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``dec_ready[d]``
     - 1
     - decoder d can take a new block now
   * - ``dec_start[d]``
     - 1
     - one-cycle pulse: decoder d takes a block of length ``dec_len``; only while ``dec_ready[d]``
   * - ``dec_len``
     - 7
     - block length L, with ``dec_start``
   * - ``row_bus``
     - 384
     - capture register of the read path: lane l (0 to 63) in bits 6 l + 5 to 6 l; lanes 2 t and 2 t + 1 are soft bits A and B of step t of the row
   * - ``row_load[d]``
     - 1
     - decoder d loads ``row_bus`` into its row register at the end of this cycle
   * - ``row_req[d]``
     - 1
     - one-cycle pulse from decoder d: the second row of its block is wanted

Timing of one read (edges counted from the row address register at edge 0): the macros take the address at edge 1, the capture register ``row_bus`` loads at edge 2, ``row_load[d]`` is high in the cycle after edge 2 so that the decoder's row register loads at edge 3, and the decoder loads the branch-metric registers of step 0 of that row at edge 4. The first row of a block is read so that ``dec_start`` comes no later than its ``row_load``. For L > 32, the decoder raises ``row_req`` in the cycle after the edge B + 31 that loads the branch metrics of step 31, and the buffer loads the row address register of the second row at edge B + 33, unless a write is pending (:doc:`interface`, Latency).

Dispatch and retire
-------------------

When the buffer starts a block on decoder d it also gives ``sigx_retire`` the block's metadata, in dispatch order.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``dsp_valid``
     - 1
     - a block was dispatched (no ready: the buffer dispatches only while ``dsp_space`` is high)
   * - ``dsp_dec``
     - 3
     - decoder number
   * - ``dsp_meta``
     - 62
     - ``blk_meta``
   * - ``dsp_space``
     - 1
     - retire can take one more dispatch

Decoder output
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``dec_out_valid[d]``
     - 1
     - decoder d holds a decoded block
   * - ``dec_out_bits``
     - 64 per decoder
     - bit n is the decoded bit of step n; bits from L up are 0
   * - ``dec_out_ack[d]``
     - 1
     - one-cycle pulse from retire: the block is taken

Each decoder completes its blocks in the order in which it started them. Retire takes the decoders' outputs in dispatch order and passes each block on with its metadata.

Retire to parser
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``rt_valid``, ``rt_ready``
     - 1, 1
     - handshake
   * - ``rt_meta``
     - 62
     - ``blk_meta``
   * - ``rt_bits``
     - 64
     - decoded bits

Parser to RU map builder
------------------------

``sigx_parser`` checks the CRC and splits the fields of :doc:`formats`, Field layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``pf_valid``, ``pf_ready``
     - 1, 1
     - handshake
   * - ``pf_meta``
     - 62
     - ``blk_meta``
   * - ``pf_crc_ok``
     - 1
     - the block passed its CRC
   * - ``pf_ru``
     - 72
     - RU allocation subfields of this block, subfield j of the block in bits 9 j + 8 to 9 j (HE subfields in the low 8 bits of their 9)
   * - ``pf_center``
     - 1
     - center 26-tone RU bit (HE 80 and 160 MHz)
   * - ``pf_nonofdma``
     - 3
     - Number Of Non-OFDMA Users field (kind 3)
   * - ``pf_user0``, ``pf_user1``
     - 22, 22
     - the block's first and second user fields (HE fields in the low 21 bits)
   * - ``pf_users``
     - 2
     - user fields in the block: 0 for common blocks 1 and 2, 1 for kind 3 and single user blocks, 2 for pairs

RU map builder
--------------

``sigx_rumap`` holds one context per queue: the RU allocation subfields of the current PPDU, its center bit, the user-field count and whether the map is valid. A context is 64 bits. HE keeps four 8-bit subfields and the center bit, and EHT keeps eight subfields of 8 bits, with every code that is not resolved (31, 56 to 63, 256 and up) stored as one marker. The RU of a user field comes from two case tables, one for single RUs with EHT codes mapped into the HE code space, and one for the EHT multiple RUs. It returns each content channel's count to the buffer, once per PPDU, after the last common block (for kind 3 blocks too, and never for HE compressed or EHT SU, whose counts the buffer takes from the header and the mode).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - width
     - meaning
   * - ``uc_valid``
     - 1
     - a count for a queue (no ready: the buffer takes one per cycle)
   * - ``uc_queue``
     - 6
     - queue {radio, cc}
   * - ``uc_invalid``
     - 1
     - the common field failed its CRC or holds a code that is not resolved
   * - ``uc_count``
     - 7
     - user-field count N of the content channel

It gives the record formatter one record per user field and one per lost common field, in order, on ``rm_valid``, ``rm_ready``, ``rm_data`` (128, the record of :doc:`interface`) and ``rm_last`` (the ``rec_tlast`` of that record).

Counter events
--------------

Each unit pulses an event for one cycle per occurrence. ``sigx_regs`` counts them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - event
     - unit
     - counter
   * - ``ev_accepted``
     - ingress
     - ``PKT_ACCEPTED``
   * - ``ev_hdr_err``
     - ingress
     - ``PKT_HDR_ERR``
   * - ``ev_len_err``
     - ingress
     - ``PKT_LEN_ERR``
   * - ``ev_disabled``
     - ingress
     - ``PKT_DISABLED``
   * - ``ev_copy_drop``
     - combiner
     - ``COPY_DROP``
   * - ``ev_seq_drop``
     - soft-bit buffer
     - ``SEQ_DROP``
   * - ``ev_unfinished``
     - soft-bit buffer
     - ``BLK_UNFINISHED``
   * - ``ev_crc_common``
     - RU map builder
     - ``CRC_FAIL_COMMON``
   * - ``ev_crc_user``
     - parser
     - ``CRC_FAIL_USER``
   * - ``ev_decoded``
     - retire
     - ``BLK_DECODED``
   * - ``ev_rec_sent``
     - record formatter
     - ``REC_SENT``

The soft-bit buffer also gives ``free_slots`` (8 bits) for ``STATUS``. The configuration reaches the core units as ``cfg_enable``, ``cfg_crc_records`` and ``cfg_radio_en`` (8), with ``core_ready`` high once the core holds a configuration; ``ing_tready`` stays low until then.

Stage latencies
---------------

Each unit keeps the latency that :doc:`interface`, Latency, gives it for a lone block:

- ingress: a payload beat accepted at edge E is passed on at edge E + 1 (``ib_valid`` high after E + 1);
- combiner: chunk k of a symbol whose last beat left ingress at edge X is valid from edge X + 3 + k (X + 4 + k with DCM);
- soft-bit buffer: the chunk that completes a block, valid from edge Y, has the block's first row address register loaded at edge Y + 5 (Y + 5 + max(0, 3 - j) when the block's last symbol completes, in its chunk j, a row that an earlier symbol began);
- decoder: branch metrics of step 0 at edge B give ``dec_out_valid`` from edge B + 2 L + 2 (B + 2 L + 7 when L > 32);
- retire: ``dec_out_valid`` from edge D gives ``rt_valid`` from edge D + 1;
- parser: ``rt_valid`` taken at edge R gives ``pf_valid`` from edge R + 2;
- RU map builder: ``pf_valid`` taken at edge P gives the first ``rm_valid`` from edge P + 4, and one record per cycle after it;
- record formatter: ``rm_valid`` taken at edge Q gives ``rec_tvalid`` from edge Q + 4 with an empty queue.
