SIG formats and decoding
========================

This document defines how sigx turns the soft bits of one content channel into encoding blocks, decodes them and maps their user fields to resource units. The field layouts follow IEEE Std 802.11ax-2021, clause 27.3.11.8 (HE-SIG-B), and IEEE Std 802.11be-2024, clause 36.3.12.8 (EHT-SIG). Where this document and the standards differ in detail, this document states what the block does.

Content channels
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - format and mode
     - bandwidth
     - content channels
     - copies of each in one symbol
   * - HE OFDMA or compressed
     - 20 MHz
     - 0
     - 1
   * - HE OFDMA or compressed
     - 40, 80, 160 MHz
     - 0, 1
     - 1, 2, 4
   * - EHT OFDMA
     - 20 MHz
     - 0
     - 1
   * - EHT OFDMA
     - 40, 80, 160, 320 MHz
     - 0 to 1, 0 to 1, 0 to 3, 0 to 7
     - 1, 2, 2, 2
   * - EHT SU
     - any
     - 0
     - bandwidth / 20 MHz
   * - EHT non-OFDMA MU-MIMO
     - 20 MHz
     - 0
     - 1
   * - EHT non-OFDMA MU-MIMO
     - 40 to 320 MHz
     - 0, 1
     - bandwidth / 40 MHz

For EHT OFDMA, content channel c belongs to 80 MHz subblock floor(c / 2). Each copy is combined as :doc:`interface` says. The block does not check the number of copies.

Coding chain
------------

The transmitter's chain, for one content channel and one symbol, is BCC encoding, puncturing, interleaving, dual carrier modulation and constellation mapping (IEEE Std 802.11ax-2021, 27.3.12.5 to 27.3.12.9). The block undoes the last steps in this order, on the copy sum.

Symbol parameters
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 12 12 12 14

   * - format, MCS
     - DCM
     - N\ :sub:`BPSCS`
     - rate
     - N\ :sub:`SB`
     - N\ :sub:`CBPS`
     - N\ :sub:`ROW`
     - steps (N\ :sub:`DBPS`)
   * - HE 0, EHT 0
     - 0
     - 1
     - 1/2
     - 52
     - 52
     - 4
     - 26
   * - HE 0, EHT 15
     - 1
     - 1
     - 1/2
     - 52
     - 26
     - 2
     - 13
   * - HE 1, EHT 1
     - 0
     - 2
     - 1/2
     - 104
     - 104
     - 8
     - 52
   * - HE 1
     - 1
     - 2
     - 1/2
     - 104
     - 52
     - 4
     - 26
   * - HE 2
     - 0
     - 2
     - 3/4
     - 104
     - 104
     - 8
     - 78
   * - HE 3, EHT 3
     - 0
     - 4
     - 1/2
     - 208
     - 208
     - 16
     - 104
   * - HE 3
     - 1
     - 4
     - 1/2
     - 208
     - 104
     - 8
     - 52
   * - HE 4
     - 0
     - 4
     - 3/4
     - 208
     - 208
     - 16
     - 156
   * - HE 4
     - 1
     - 4
     - 3/4
     - 208
     - 104
     - 8
     - 78
   * - HE 5
     - 0
     - 6
     - 2/3
     - 312
     - 312
     - 24
     - 208

EHT-SIG MCS 15 is BPSK with DCM, and the DCM header bit stays 0 for it.

Dual carrier modulation
~~~~~~~~~~~~~~~~~~~~~~~

With DCM the upper half of the subcarriers repeats the bits of the lower half. The front end demaps both halves into soft bits of the same bit order, so soft bit m of the lower half and soft bit m + N\ :sub:`SB` / 2 carry the same coded bit. The block adds them, saturating at -31 and +31: d(m) = sat(c(m) + c(m + N\ :sub:`SB` / 2)) for m < N\ :sub:`CBPS`, where c is the copy sum. Without DCM, d(m) = c(m).

Deinterleaving
~~~~~~~~~~~~~~

The interleaver of the 20 MHz channel has N\ :sub:`COL` = 13 columns and N\ :sub:`ROW` = N\ :sub:`CBPS` / 13 rows. Coded bit k (0 to N\ :sub:`CBPS` - 1) is sent at position

- i = N\ :sub:`ROW` (k mod 13) + floor(k / 13)
- j = s floor(i / s) + (i + N\ :sub:`CBPS` - floor(13 i / N\ :sub:`CBPS`)) mod s, with s = max(1, N\ :sub:`BPSCS` / 2)

and the block takes coded bit k as e(k) = d(j(k)) (IEEE Std 802.11ax-2021, 27.3.12.8).

Depuncturing
~~~~~~~~~~~~

The coded bits e(0), e(1), ... become mother-code pairs (A\ :sub:`t`, B\ :sub:`t`), one pair per trellis step t, with zero soft bits where the transmitter stole a bit (IEEE Std 802.11-2020, 17.3.5.6).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - rate
     - coded bits per period
     - pairs
   * - 1/2
     - e0 e1
     - (e0, e1)
   * - 2/3
     - e0 e1 e2
     - (e0, e1) (e2, 0)
   * - 3/4
     - e0 e1 e2 e3
     - (e0, e1) (e2, 0) (0, e3)

Each symbol gives N\ :sub:`DBPS` steps, and the steps of the symbols of one PPDU on one queue form one stream, symbol after symbol.

Encoding blocks
---------------

A content channel's stream is a sequence of tail-terminated encoding blocks. Each block is BCC encoded from the zero state and ends with six zero tail bits. The common blocks come first, then the user blocks at their nominal spacing, and then padding to the end of the last symbol.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - format and mode
     - bandwidth
     - common blocks (steps)
     - user blocks: pair, single (steps)
   * - HE OFDMA
     - 20, 40 MHz
     - 18
     - 52, 31
   * - HE OFDMA
     - 80 MHz
     - 27
     - 52, 31
   * - HE OFDMA
     - 160 MHz
     - 43
     - 52, 31
   * - HE compressed
     - any
     - none
     - 52, 31
   * - EHT OFDMA
     - 20, 40 MHz
     - 36
     - 54, 32
   * - EHT OFDMA
     - 80 MHz
     - 45
     - 54, 32
   * - EHT OFDMA
     - 160 MHz
     - 45, 28
     - 54, 32
   * - EHT OFDMA
     - 320 MHz
     - 45, 64
     - 54, 32
   * - EHT SU
     - any
     - 52 (common field and the one user field)
     - none
   * - EHT non-OFDMA MU-MIMO
     - any
     - 52 (common field and the first user field)
     - 54, 32

User-field count
~~~~~~~~~~~~~~~~

Each content channel has a user-field count N, the number of user fields that it carries:

- HE OFDMA and EHT OFDMA: from the content channel's own common field (RU allocation below);
- HE compressed: the user count U of the header of symbol 0; U + 1 is split between the content channels, N = ceil((U + 1) / 2) in content channel 0 and floor((U + 1) / 2) in content channel 1 at 40 MHz and above; at 20 MHz content channel 0 holds all U + 1;
- EHT non-OFDMA MU-MIMO: the common field's Number Of Non-OFDMA Users field gives the total T = value + 1, split the same way (ceil(T / 2) in content channel 0, floor(T / 2) in content channel 1, all at 20 MHz);
- EHT SU: N = 1, and the Number Of Non-OFDMA Users field is not read.

With T = 1 in EHT non-OFDMA at 40 MHz and above, content channel 1 has N = 0, and the user field of its first block gives no record. A content channel with N = 0 gives no record.

The user blocks carry the user fields that the common blocks do not: M = N for OFDMA and HE compressed, M = N - 1 for EHT non-OFDMA, and M = 0 for EHT SU (N is then at least 1; N = 0 leaves M = 0). There are ceil(M / 2) user blocks. User block b (from 0) starts at nominal step C + b x P, where C is the sum of the common block lengths and P the pair length. Every user block has length P, except the last when M is odd, which has the single length (31 or 32) and holds one user field.

A block is complete when the count is known and its real length of steps has arrived, or, with the count not yet known, when its nominal length P has arrived. When the last symbol of the PPDU ends, the partly filled block is kept as a candidate. Once the count is known, each block of the PPDU is decided:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - user block b < ceil(M / 2) with at least its real length
     - decoded over its real length
   * - user block b < ceil(M / 2) with fewer steps (candidate too short)
     - freed, counted in ``BLK_UNFINISHED``
   * - user block b >= ceil(M / 2)
     - padding, freed without decoding and without a count
   * - common block shorter than its length at the end of the PPDU
     - freed, counted in ``BLK_UNFINISHED``; the content channel gives no record, even when its first common block failed its CRC

A common field that fails its CRC makes the count invalid. At 160 and 320 MHz both EHT common blocks are decoded whatever the first one gives, and the count is decided after the second. The content channel then gives one lost-common record, after its last common block, and every user block of that PPDU on that queue, held or still to come, candidates included, is freed without decoding and is not counted in ``BLK_UNFINISHED``. ``CRC_FAIL_COMMON`` counts each common block that fails its CRC, and once a content channel whose common blocks pass but hold a code that is not resolved.

A PPDU that ends early (by a new symbol 0 or a break of the symbol sequence) is closed as at its last symbol, and its complete blocks wait for the count as usual. A partly filled user block whose length still waits on the count is kept as a candidate and decided by its own PPDU's count. Any other partly filled block is freed, and counted once in ``BLK_UNFINISHED`` unless it lies in the padding. An end exactly at a block boundary drops nothing, because the block that holds the last step received is then complete. Whether a block is counted therefore does not depend on when the count comes back.

The counts come back from the RU map builder in the order of the common blocks, and user blocks of a queue are never decoded ahead of the count of their own PPDU.

Decoding
--------

The decoder is a maximum-likelihood Viterbi decoder for the rate-1/2, constraint-length-7 code of IEEE Std 802.11-2020, 17.3.5.6, with generators 133 and 171 (octal) giving A and B.

- State. The state before input bit x\ :sub:`n` is s = (x\ :sub:`n-1`, ..., x\ :sub:`n-6`), with x\ :sub:`n-1` as bit 5. The next state is s' = (x\ :sub:`n`, s[5:1]), so the predecessors of s' are (s'[4:0], p) for p = 0 and p = 1.
- Outputs. A = x\ :sub:`n` ^ s[4] ^ s[3] ^ s[1] ^ s[0] and B = x\ :sub:`n` ^ s[5] ^ s[4] ^ s[3] ^ s[0].
- Branch metric of a transition with outputs (A, B), for step soft bits (a, b): (A ? a : -a) + (B ? b : -b).
- Path metrics are 11-bit two's complement values, compared modulo 2048. All path metrics start at 0. For the first six steps of a block the decision of every state is p = 0, so only paths from state 0 survive. The decoders hold the metrics in a halved 10-bit form that takes the same decisions (:doc:`specification`, Viterbi decoder).
- From step 6 on, the new metric of s' is the larger of the two candidates, and on equal candidates the decision is p = 0, the lower-numbered predecessor.
- The block is decoded by traceback from state 0 after its last step, since the tail returns the encoder to state 0. The decoded bit of step n is bit 5 of the state after step n.

Bit b\ :sub:`n` of a block is the decoded bit of step n. Fields are sent with their least significant bit (B0) first.

CRC
~~~

Each encoding block carries a 4-bit CRC over the bits in front of it. The CRC is that of IEEE Std 802.11ax-2021, 27.3.11.7.3: the generator x\ :sup:`8` + x\ :sup:`2` + x + 1, registers preset to ones, and the remainder complemented. The block's four CRC bits are c7, c6, c5 and c4 of that remainder, in this order. A block passes when its received CRC bits equal those computed over its received data bits.

Field layouts
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - block
     - bits, from b0
   * - HE common, 20 and 40 MHz
     - RU allocation (8), CRC (4), tail (6)
   * - HE common, 80 MHz
     - RU allocation x 2 (16), center 26-tone RU (1), CRC (4), tail (6)
   * - HE common, 160 MHz
     - RU allocation x 4 (32), center 26-tone RU (1), CRC (4), tail (6)
   * - EHT common 1, OFDMA, 20 and 40 MHz
     - U-SIG overflow (17), RU allocation-A x 1 (9), CRC (4), tail (6)
   * - EHT common 1, OFDMA, 80 to 320 MHz
     - U-SIG overflow (17), RU allocation-A x 2 (18), CRC (4), tail (6)
   * - EHT common 2, OFDMA, 160 MHz
     - RU allocation-B x 2 (18), CRC (4), tail (6)
   * - EHT common 2, OFDMA, 320 MHz
     - RU allocation-B x 6 (54), CRC (4), tail (6)
   * - EHT common, SU and non-OFDMA
     - U-SIG overflow (13), Disregard (4), Number Of Non-OFDMA Users (3), user field (22), CRC (4), tail (6)
   * - HE user block
     - user field (21), user field (21), CRC (4), tail (6); single: user field (21), CRC (4), tail (6)
   * - EHT user block
     - user field (22), user field (22), CRC (4), tail (6); single: user field (22), CRC (4), tail (6)

The EHT U-SIG overflow of an OFDMA common field is Spatial Reuse (4), GI+LTF Size (2), Number Of EHT-LTF Symbols (3), LDPC Extra Symbol Segment (1), Pre-FEC Padding Factor (2), PE Disambiguity (1) and Disregard (4). The block does not interpret it. Every user field begins with the 11-bit STA-ID.

RU allocation
-------------

A content channel's RU allocation subfields are numbered from 0 in the order in which they are sent (for EHT, those of common block 1 first). Subfield i describes the 20 MHz subchannel n = 2 i + (c mod 2) of the PPDU bandwidth, counted from the lowest, where c is the content channel. At 20 MHz the single subfield describes subchannel 0. Each subfield gives the RUs of its subchannel (or the larger RU that contains it) and how many user fields of this content channel each RU has. The content channel's user fields follow the frequency order of their RUs: subfield by subfield, and within a subfield RU by RU. A multiple RU (MRU) counts as one RU, placed at its lowest part.

The EHT subfields of one content channel cover the whole PPDU bandwidth, every other 20 MHz subchannel of it (1, 1, 2, 4 and 8 subfields at 20 to 320 MHz), and at 160 and 320 MHz the content channels of each 80 MHz subblock carry their own set. The block takes the user fields of every subfield of the content channel as its own, wherever the subchannel lies, so the bench gives subchannels of other subblocks codes without user fields (26 to 30).

HE subfields (8 bits)
~~~~~~~~~~~~~~~~~~~~~

From IEEE Std 802.11ax-2021, Table 27-26. A 20 MHz subchannel has nine 26-tone positions, 0 to 8, with position 4 at its center. A 52-tone RU takes positions 0-1, 2-3, 5-6 or 7-8, and a 106-tone RU takes 0-3 or 5-8. In the list of RUs, y and z are 3-bit or 2-bit fields of the code as given, and an RU with y gives y + 1 user fields. Every other RU of 106 tones or less gives one user field, and a dash is a position that no RU takes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - code
     - RUs of the subchannel, from the lowest
   * - 0 to 15 (0000 b3 b2 b1 b0)
     - positions 0-1: a 52 if b3, else 26 26; 2-3: a 52 if b2, else 26 26; 4: 26; 5-6: a 52 if b1, else 26 26; 7-8: a 52 if b0, else 26 26
   * - 16 to 23 (00010 yyy)
     - 52 52 - 106(y)
   * - 24 to 31 (00011 yyy)
     - 106(y) - 52 52
   * - 32 to 39 (00100 yyy)
     - 26 26 26 26 26 106(y)
   * - 40 to 47 (00101 yyy)
     - 26 26 52 26 106(y)
   * - 48 to 55 (00110 yyy)
     - 52 26 26 26 106(y)
   * - 56 to 63 (00111 yyy)
     - 52 52 26 106(y)
   * - 64 to 71 (01000 yyy)
     - 106(y) 26 26 26 26 26
   * - 72 to 79 (01001 yyy)
     - 106(y) 26 26 26 52
   * - 80 to 87 (01010 yyy)
     - 106(y) 26 52 26 26
   * - 88 to 95 (01011 yyy)
     - 106(y) 26 52 52
   * - 96 to 111 (0110 yy zz)
     - 106(y) - 106(z)
   * - 112
     - 52 52 - 52 52
   * - 113
     - 242-tone RU with no user field
   * - 114
     - 484-tone RU with no user field in this content channel
   * - 115
     - 996-tone RU with no user field in this content channel
   * - 128 to 191 (10 yyy zzz)
     - 106(y) 26 106(z)
   * - 192 to 199 (11000 yyy)
     - 242(y)
   * - 200 to 207 (11001 yyy)
     - 484(y)
   * - 208 to 215 (11010 yyy)
     - 996(y)
   * - 216 to 223 (11011 yyy)
     - 2x996(y)
   * - 116 to 127, 224 to 255
     - reserved

At 80 and 160 MHz the common field's center 26-tone RU bit adds the center 26-tone RU of an 80 MHz segment with one user field. At 80 MHz only content channel 0 carries that user field, after the user fields of subfield 0 (subchannel 0), since the center RU lies between subchannels 1 and 2. The bit in content channel 1 gives no user field. At 160 MHz content channel 0's bit stands for the lower 80 MHz segment, with the user field after subfield 0, and content channel 1's bit for the upper segment, with the user field after subfield 2 (subchannel 5).

EHT subfields (9 bits)
~~~~~~~~~~~~~~~~~~~~~~

The subfield is that of IEEE Std 802.11be-2024, clause 36, Table 36-34 (EHT-SIG RU Allocation subfield), whose published text was not read. The codes below were taken from the EHT allocation tables of two public decoders: one gives the layout of IEEE P802.11be D1.5, Table 36-34, and the other that of D7.0, and the two agree on codes 0 to 31 and 64 to 95. The multiple-RU codes (32 to 55 and 96 to 303) rest on the first decoder alone. RUs and MRUs of 106+26 tones or less give one user field each, since EHT has no MU-MIMO below 242 tones.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - code
     - RUs of the subchannel, from the lowest
   * - 0 to 15
     - as HE codes 0 to 15
   * - 16
     - 26 26 26 26 26 106
   * - 17
     - 26 26 52 26 106
   * - 18
     - 52 26 26 26 106
   * - 19
     - 52 52 26 106
   * - 20
     - 106 26 26 26 26 26
   * - 21
     - 106 26 26 26 52
   * - 22
     - 106 26 52 26 26
   * - 23
     - 106 26 52 52
   * - 24
     - 52 52 - 52 52
   * - 25
     - 106 26 106
   * - 26 to 30
     - no user field in this content channel (unassigned or punctured 242-tone RU, or a 242-tone or larger RU or MRU whose user fields are elsewhere)
   * - 32 to 55
     - small MRUs, in the table below
   * - 64 to 71 (001000 yyy)
     - 242(y)
   * - 72 to 79 (001001 yyy)
     - 484(y)
   * - 80 to 87 (001010 yyy)
     - 996(y)
   * - 88 to 95 (001011 yyy)
     - 2x996(y)
   * - 96 to 127 (0011 kk yyy)
     - 484+242-tone MRU k + 1 (y)
   * - 128 to 159 (0100 kk yyy)
     - 996+484-tone MRU k + 1 (y)
   * - 160 to 191 (0101 kk yyy)
     - 3x996-tone MRU k + 1 (y)
   * - 192 to 255 (011 kkk yyy)
     - 3x996+484-tone MRU k + 1 (y)
   * - 256 to 303
     - 2x996+484-tone MRU: not resolved by this block
   * - 31, 56 to 63, 304 to 511
     - reserved

In the small-MRU codes, 52+26(k) and 106+26(k) stand for MRU k of the subchannel. A 20 MHz subchannel has three 52+26-tone MRUs, on 26-tone positions 1 to 3 (MRU 1), 2 to 4 (MRU 2) and 5 to 7 (MRU 3), and two 106+26-tone MRUs, on positions 0 to 4 (MRU 1) and 4 to 8 (MRU 2).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - code
     - RUs of the subchannel, from the lowest
   * - 32
     - 26 26 26 26 26 52+26(3) 26
   * - 33
     - 26 26 52 26 52+26(3) 26
   * - 34
     - 52 26 26 26 52+26(3) 26
   * - 35
     - 52 52 26 52+26(3) 26
   * - 36
     - 26 52+26(1) 26 26 26 26 26
   * - 37
     - 26 52+26(1) 26 26 26 52
   * - 38
     - 26 52+26(1) 26 52 26 26
   * - 39
     - 26 52+26(1) 26 52 52
   * - 40
     - 26 26 26 26 106+26(2)
   * - 41
     - 26 26 52 106+26(2)
   * - 42
     - 52 26 26 106+26(2)
   * - 43
     - 52 52 106+26(2)
   * - 44
     - 106+26(1) 26 26 26 26
   * - 45
     - 106+26(1) 26 26 52
   * - 46
     - 106+26(1) 52 26 26
   * - 47
     - 106+26(1) 52 52
   * - 48
     - 106+26(1) 106
   * - 49
     - 106+26(1) 52+26(3) 26
   * - 50
     - 106 106+26(2)
   * - 51
     - 26 52+26(1) 106+26(2)
   * - 52
     - 106 26 52+26(3) 26
   * - 53
     - 26 52+26(1) 26 106
   * - 54
     - 26 52+26(1) 26 52+26(3) 26
   * - 55
     - 52 52+26(2) 52 52

A subfield whose code is reserved, or not resolved, makes the content channel's RU map invalid. It is handled as a common field that fails its CRC, and the block counts it in ``CRC_FAIL_COMMON``. The 2x996+484-tone MRU codes are left out because each names one of six MRU shapes, which lies in either the lower or the upper three 80 MHz subblocks of the 320 MHz PPDU (MRU 1 to 6 or 7 to 12), and a subfield alone does not say which. The block does not check a code against the bandwidth.

The decoder's table has no OFDMA code for a 4x996-tone RU, and its codes 96 to 103 are the first 484+242-tone MRU. It gives the 996+484+242-tone MRU only for punctured non-OFDMA PPDUs, which have no RU allocation subfields. The block reports every non-OFDMA PPDU as the full-bandwidth modes below, whatever its puncturing.

RU size codes and RU numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - code
     - RU
     - RU index for subchannel n (80 MHz segment g = floor(n / 4), n' = n mod 4)
   * - 0
     - 26-tone
     - position q: 37 g + 9 n' + q + 1, plus 1 when n' >= 2; the center RU of segment g is 37 g + 19
   * - 1
     - 52-tone
     - position m (0 to 3): 4 n + m + 1
   * - 2
     - 106-tone
     - position m (0 or 1): 2 n + m + 1
   * - 3
     - 242-tone
     - n + 1
   * - 4
     - 484-tone
     - floor(n / 2) + 1
   * - 5
     - 996-tone
     - floor(n / 4) + 1
   * - 6
     - 2x996-tone
     - floor(n / 8) + 1
   * - 7
     - 4x996-tone
     - 1
   * - 8
     - 52+26-tone MRU
     - MRU k (1 to 3) of the subchannel: 3 n + k
   * - 9
     - 106+26-tone MRU
     - MRU k (1 or 2) of the subchannel: 2 n + k
   * - 10
     - 484+242-tone MRU
     - MRU k (1 to 4) of the code: 4 g + k
   * - 11
     - 996+484-tone MRU
     - MRU k (1 to 4) of the code: 4 floor(n / 8) + k
   * - 14
     - 3x996-tone MRU
     - MRU k (1 to 4) of the code: k
   * - 15
     - 3x996+484-tone MRU
     - MRU k (1 to 8) of the code: k

These are the RU indices of IEEE Std 802.11ax-2021, 27.3.2.2, extended to 320 MHz as in IEEE Std 802.11be-2024, 36.3.2.2, with the 26-tone indices counted over every 80 MHz segment. Size codes 12 (996+484+242) and 13 (2x996+484) are kept for those MRUs and never occur in a record.

MRU indices are counted over the PPDU bandwidth from the lowest frequency, like the RU indices. The number k of a large MRU gives the part that it leaves out: the k-th 242-tone RU of its 80 MHz segment (484+242), the k-th 484-tone RU of its 160 MHz segment (996+484), the k-th 996-tone RU (3x996) or the k-th 484-tone RU (3x996+484) of the 320 MHz PPDU. This follows the decoder named above. The numbering of the small MRUs, three 52+26 and two 106+26 per 20 MHz subchannel in frequency order, is the block's own extension of the decoder's numbers within a subchannel and was not checked against the MRU index tables of the standard.

Full-bandwidth modes
~~~~~~~~~~~~~~~~~~~~

Under HE SIG-B compression, EHT SU and EHT non-OFDMA MU-MIMO, every user field is on the one RU of the whole bandwidth (242, 484, 996, 2x996 or 4x996 tones, index 1). Its user fields are T = U + 1 or the Number Of Non-OFDMA Users plus one (1 for SU). The user field with index u in content channel 0 has MU-MIMO position u, and in content channel 1 position ceil(T / 2) + u. RU users is T - 1 and MU-MIMO is T > 1.

OFDMA records
~~~~~~~~~~~~~

An RU or MRU with y + 1 user fields in this content channel gives them MU-MIMO positions 0 to y, in order. RU users is y, and MU-MIMO is y > 0. Every other RU gives position 0, RU users 0 and MU-MIMO 0.
