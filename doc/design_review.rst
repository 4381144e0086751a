Design review
=============

The plan was reviewed against the requirements before design work, and again later from the plan and the requirements alone. Each finding below is a case that failed on the plan as written. The fix is in the specification, and the last column names the bench run or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - EHT 20 MHz OFDMA at MCS 3 with three users (36 + 54 + 32 steps in 208): a slicer without the user count cuts the third user as a 54-step block ending in padding, so the user is lost whenever padding is 22 steps or more (HE 21)
     - high
     - blocks are cut at nominal spacing and user blocks wait for the content channel's count, which gives the last block's length and marks padding blocks
     - ``formats`` and ``review`` runs: 1, 3 and 5 users per content channel, padding of 22 steps or more, HE and EHT
   * - R2
     - with two fixed slots per queue, a 104-step symbol touches three blocks in 13 of 14 symbols at EHT 320 MHz MCS 3, and ingress falls to about 1,040 steps per 1,000 cycles
     - high
     - 128 two-row slots in one pool with a free list; a queue owns only the slot it fills
     - ``workload`` (saturating, 40,000 cycles) and ``paced`` (real rate, ``ing_tready`` low at most 32 cycles)
   * - R3
     - HE SIG-B compression has no common field, and EHT SU and non-OFDMA carry a 52-step first block; a fixed slicer misframes all three
     - high
     - block lengths follow format, bandwidth and mode; the count comes from the header (HE compressed) or the decoded common field
     - ``formats`` and ``review`` runs: HE compressed, EHT SU, EHT non-OFDMA MU-MIMO
   * - R4
     - a 64-step block, then a 32-step block, then a third block on one decoder: the third block's add-compare-select overwrote entries 0 to 10 before the first block's traceback read them
     - high
     - a block does not start while the traceback that reads its half of the decision memory runs, and an RTL assertion checks every write
     - ``review`` run (64, 32 and 54 steps on one decoder) and the decoder's assertion in every run
   * - R5
     - a synchronized capture reset lost trace beats and credits for good
     - high
     - the trace stages have no reset and there is no capture reset
     - the ``reset_core``, ``reset_fabric`` and ``registers`` runs, which hold every reset of the bench, check the trace bus through each reset from the third edge, and ``workload`` checks it under full traffic
   * - R6
     - with a synchronizer on the fabric reset, an AHB write in the first cycle after reset completed OKAY and was lost
     - high
     - the fabric reset is ``ahb_hresetn``, synchronous to ``fab_clk``, with no synchronizer
     - ``reset_fabric`` and ``reset_core`` runs: an AHB write, and a read of every register, in the first cycle after each reset
   * - R7
     - a dropped last-symbol packet let the next PPDU's symbol 0 join the open block; a missing last copy left the copy sum open; after a core reset a payload beat was taken as a header
     - medium
     - header beats are marked by ``ing_tuser``; the copy sum restarts on any change of identity; a queue restarts on symbol 0 and drops unfinished blocks
     - ``malformed`` run
   * - R8
     - with ``scan_en`` at 0 the scan ports and the SI pins were unconstrained in func
     - medium
     - the func SDC times ``scan_in`` and ``scan_out`` on ``core_clk``
     - ``signoff run --early`` in CI, both modes
   * - R9
     - the cell estimate left out the 4,608 RU-map context flops and the hold buffers at about 1,020 macro inputs
     - medium
     - estimate corrected; ``NUM_DECODERS`` is set by the placed count
     - trial synthesis and placement record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - common blocks that fail their CRC on all 8 content channels of a 320 MHz PPDU left their user blocks in the pool with no count, and the pool ran empty after about 8 symbols
     - high
     - every common field returns a count, marked invalid on a CRC failure or an unresolved code, and the buffer frees that PPDU's user blocks without decoding
     - ``noise`` run
   * - S2
     - in EHT non-OFDMA the first block holds the first user, so the odd-count rule gave the wrong last-block length (4 users, two per content channel)
     - high
     - the count is per content channel, the PPDU total is split ceil and floor, and the first block's user is subtracted
     - ``review`` run: 80 MHz non-OFDMA with 4 and 6 users
   * - S3
     - after a dropped packet in mid-PPDU, slicing went on across the gap and misaligned every later block
     - high
     - a queue starts only on symbol 0 and continues only with the next index and the same time stamp; otherwise the PPDU ends and the queue is idle until its next symbol 0
     - ``malformed`` run: missing symbol, PPDU starting past symbol 0
   * - S4
     - U-SIG carries no user count for EHT non-OFDMA, so a header count could not be filled in by a real front end
     - high
     - the header count is read only under HE SIG-B compression; EHT non-OFDMA takes the count from its decoded common field
     - ``review`` and ``formats`` runs (the header count field is 0 in EHT cases)
   * - S5
     - a short last user block with little padding never reached its nominal length and was dropped by the next PPDU's symbol 0
     - high
     - the last symbol keeps the partial block as a candidate, decided by its own PPDU's count
     - ``review`` run: 320 MHz EHT OFDMA, 3 users, 45 + 64 + 54 + 32 steps in two symbols
   * - S6
     - a dropped last copy followed by a PPDU with the same radio, channel and symbol mixed two PPDUs in one copy sum
     - medium
     - any change of identity, the time stamp included, and any dropped packet discard the open sum
     - ``malformed`` and ``review`` runs

Review of the combiner rework
-----------------------------

The combiner's ring store and read window were reviewed from the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - EHT MCS 3, two copies per symbol, ``ing_tvalid`` held high: the combiner takes no column while it reads a symbol out, so a symbol costs it 45 cycles and the rate is capped at 2,311 steps per 1,000 cycles, while the plan said the decoders set the rate
     - medium
     - the Throughput section gives the combiner's cycles per symbol and its cap as the figure that sets the rate (36% above the requirement); the ring is not freed early
     - ``workload`` run, 2,313 steps per 1,000 cycles
   * - C2
     - eight radios of 320 MHz EHT MU PPDUs at EHT-SIG MCS 15 at the real rate: 26 columns a packet keep the combiner busy about 3,904 of every 4,000 cycles, so one more idle cycle a packet would let the ingress backlog grow without bound
     - medium
     - none yet; the margin is to be measured first, then the ring freed early or BPSK-DCM inserted as 13 combined columns if it is under 5%
     - ``paced`` run, MCS 15 segment (commit 82ee140): eight radios of 11-symbol PPDUs offered at their arrival cycles, backlog 0 beats at the end of each of the 11 symbol periods, ``ing_tready`` low at most 7 cycles with a beat waiting against a bound of 15
   * - C3
     - registers moved behind clock gates keep their reset only if the reset is in the gate's enable, and the rework had not been through the four-state run
     - low
     - the four-state check run on the rework
     - ``make xcheck`` on commit cf1ad3d: no unknown control output after reset
   * - C4
     - the last chunk of an HE MCS 2 symbol (78 steps, ``cb_count`` 6) now carries stale ring cells in lanes 6 and 7, and the unit interface did not say that those lanes are undefined
     - low
     - the unit interface says that steps at and above ``cb_count`` are undefined and ignored by the buffer
     - ``make lanes`` (commit b528729): the ``formats`` run with random values in the combiner's output lanes at and above ``cb_count`` in every short chunk of 13-, 26-, 52-, 78- and 156-step symbols gives the same records; it runs outside the bench, which may not reach inside the design

Review of the decoder rework
----------------------------

The decoder's halved 10-bit path metrics, the compare beside the adders, the shifting row register and the gated reversal register were reviewed from the requirements and the changed plan alone. Decisions of the halved rule matched the 11-bit rule over 600 worked blocks of 13 to 64 steps, and blocks of 31 to 33 and 64 steps passed the row and second-row timing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - six zero soft-bit pairs, then (-31, -31): read as one gap per butterfly, the text picks the even predecessor at state 32 where the odd one is right, and 211 of 300 noisy blocks decode differently
     - low
     - the specification gives the gap of each output and defines the code as 2 a + b
     - ``formats`` and ``workload`` runs (the RTL decides per output)
   * - D2
     - the cell budget left out the carry-save row of each three-operand compare (about 1,920 cells), its breakdown did not add up to the total, and it said that 7,500 cannot hold the flip-flops and add-compare-select units, which come to about 6,700
     - low
     - budget restated at about 11,560 cells, 0.91 times at commit d90ca3e, with a breakdown that sums to the synthesized count
     - flat synthesis at commit d90ca3e
   * - D3
     - random noisy blocks never reach the top path-metric bit: a decoder one bit too narrow passed all 300 of them, and returns bits 0 and 43 set on a 64-step block of (-31, -31)
     - low
     - a 64-step block of soft bits (-31, -31) in the bench
     - ``saturation`` run, first segment (blocks at -31, at +31 and alternating), which fails with bits 0 and 43 set on a decoder one bit short; ``formats``, ``noise`` and ``saturation`` fail on that decoder too

