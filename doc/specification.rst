sigx specification
==================

sigx extracts every user field of HE-SIG-B and EHT-SIG from the soft bits of the analyzer's eight radio front ends. It adds the duplicate copies of each content channel, deinterleaves and depunctures them, decodes each tail-terminated encoding block with a bank of Viterbi decoders, checks each block's CRC, maps each user field to its resource unit (RU), MU-MIMO position and station ID, and sends one 128-bit record per user field. It is one flat level, ``sigx``, closed on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with about 50,000 placed cells and ten SRAM macros.

.. toctree::

   interface
   formats
   units
   design_review
   integration
   rebank

:doc:`interface` gives what is seen at the ports and registers, :doc:`formats` the SIG formats and the decoding rules, and :doc:`units` the interfaces between the units.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - ingress
     - ``sigx_ingress``
     - header and length checks, drop and count of bad packets, resynchronization on every header
   * - combiner
     - ``sigx_combine``
     - saturating copy sum into 6-bit soft bits, DCM half combining, per-20 MHz BCC deinterleaving, depuncturing of rates 2/3 and 3/4
   * - soft-bit buffer
     - ``sigx_softbuf``
     - 64 queues over a pool of 128 slots, block slicing, dispatch to a free decoder, row read and broadcast
   * - Viterbi bank
     - ``sigx_viterbi`` x ``NUM_DECODERS``
     - rate 1/2, K = 7, 64 states, one trellis step a cycle, traceback one bit a cycle
   * - retire
     - ``sigx_retire``
     - decoded blocks in dispatch order
   * - field parser
     - ``sigx_parser``
     - CRC-4 of each block, split of common and user fields
   * - RU map builder
     - ``sigx_rumap``
     - one context per queue; RU, MU-MIMO position and station ID of each user field; user-field count back to the buffer
   * - record formatter
     - ``sigx_records``
     - 256-record queue and AXI4-Stream egress
   * - configuration
     - ``sigx_regs``
     - AHB-Lite slave, registers, counters, handshakes to the core domain
   * - trace bus
     - ``sigx_trace``
     - two register stages each way on ``cap_clk``

Wrappers hold every macro (``sigx_sram_256x128``, ``sigx_sram_256x64``, ``sigx_rf_128x64``), the clock gate (``sigx_clock_gate``, the ASAP7 ICG cell with its test enable on ``scan_en``) and the synchronizers (``sigx_sync``, ``sigx_reset_sync``).

The decoder count ``NUM_DECODERS`` may be 3 to 6. It is set to the value whose placed cell count comes nearest 50,000 while the sustained rate stays above 1,700 trellis steps per 1,000 cycles. The number of SRAMs is 6 + ``NUM_DECODERS``.

Throughput
----------

The worst case is eight radios of back-to-back 320 MHz EHT MU PPDUs at EHT-SIG MCS 3 (16-QAM, rate 1/2). A 20 MHz symbol then carries 208 coded bits, so 104 trellis steps. A radio sends 8 content channels in two copies in each 4 us symbol, and eight radios need 8 x 8 x 104 = 6,656 steps in 4,000 cycles, or 1.66 steps a cycle. Ingress then carries 8 x 16 packets of 14 beats (one header and 13 payload beats), 1,792 of 4,000 cycles.

A decoder is busy for the block length plus two row fetches of 5 cycles each, so a stream of 54-step user blocks gives 54 / 64 = 0.84 steps a cycle per decoder. Four decoders give about 3,400 steps per 1,000 cycles and three about 2,500, against the requirement of 1,700. With ``ing_tvalid`` held high, ingress offers 104 steps per 28 cycles (3,700 per 1,000). The combiner takes no column while it reads a symbol out, so a symbol costs it 2 x (1 + beats) + ceil(steps / 8) + 4 cycles, 45 cycles for two copies at MCS 3. That caps the rate at 104 / 45 = 2,311 steps per 1,000 cycles, below the three decoders' 2,500, so the combiner sets the sustained rate, 36% above the requirement. The ``workload`` run measures 2,313.

At the real rate, EHT-SIG MCS 15 (BPSK with DCM) is the combiner's worst case, although it decodes the fewest steps. A packet there gives 26 columns at one a cycle, so a two-copy symbol takes about 61 cycles, and eight radios at 320 MHz need about 3,904 of every 4,000 cycles. The ``paced`` run offers this traffic at its real arrival times and fails if the ingress backlog grows, but it does not measure the margin.

Cell budgets
------------

The combiner holds the copy sum of one 20 MHz symbol at its largest, 24 rows by 13 columns of 6-bit sums (1,872 bits). Beside it are a read window of 32 sums (192 bits), the column register (122 bits), the previous beat for columns that span two beats (64), the header with its decoded shape (84) and the output register (167), about 2,530 flops in all. The ring rows move by one column on each insert behind a clock gate per row, so a ring cell has a single source and needs no logic. Taking one column a cycle needs 24 saturating adders, and the DCM halves 8 more, about 1,000 cells. On each shift the window takes 16 sums of the ring from one of 20 blocks, which costs about one cell per ring bit (1,900), while its lower half takes the upper half. The depuncturing selection (96 bits from up to eight positions), the column former (24 rows from a 64-bit beat for four geometries, with the 16-QAM and 64-QAM row permutations) and the control add about 2,200. With buffers and inverters at about 15% of the unit, the budget is about 9,100 cells. The first plan's 4,500 cannot hold the sum store with its adders and read port. Flat synthesis at commit eebe46f gives 9,956 cells (2,532 flops, 31 clock gates, 1,805 buffers and inverters), against 15,914 at commit b58a7bb, where every ring cell chose between holding, rotating, a 16-sum shift for reading and the DCM sum.

The RU map builder keeps one context per queue. A context holds the RU allocation subfields of one content channel, eight 8-bit codes at EHT 320 MHz, or four codes and the center 26-tone bit for HE, so the 64 contexts take 4,096 bits and the four pipeline stages about 580 more. None of these fields belongs to a radio or a PPDU as a whole. The codes and the center bit differ between the content channels of one PPDU, the non-OFDMA user count shares the bits of subfield 0, and format, bandwidth and mode come with the metadata of every block. Two clock gates per context and four stage gates (132 in all) take the place of hold multiplexers. The read port is a 64-way and-or of 64 bits, about 4,100 cells, and the count decoders, code maps, running sums, RU and MRU tables and index arithmetic take about 2,000. With buffers at about 10%, the budget is about 12,100 cells. Flat synthesis at commit eebe46f gives 11,992 cells (4,676 flops, 132 clock gates, 1,342 buffers and inverters), so the unit keeps its design.

Each Viterbi decoder keeps 1,266 state bits: 640 path-metric bits, the 64-bit decision register, the 384-bit row register, 48 bits of branch metrics and gaps, the 64-bit reversal register with the 6-bit traceback state, and 60 bits of counters and control. Its arithmetic is 64 add-compare-select units, each with a 10-bit compare that keeps only its sign and a 10-bit select, and 96 candidate adders of an 8-bit branch metric into a 10-bit metric (two for each unit of codes 1 and 2, one for each unit of codes 0 and 3). At three cells for a full-adder bit and two for a compare or select bit (the flip-flops give only an inverted output, so a select bit takes two cells), the adders need 2,880 cells and the compares and selects 2,560. Each compare takes three operands (the two metrics and the gap), so a carry-save row of 10 bits stands before its sign, about 1,920 cells over the 64 units. The row's step selection costs two cells for each of 372 bits, about 750, whether it is a 32-way select or a shift, and the branch metrics, the traceback's 64-way decision select and the control add about 450. With the 15% of buffers and inverters that the flow's synthesis inserts, the derived budget is about 11,560 cells per decoder. The first plan's 7,500 holds the flip-flops and the add-compare-select units (about 6,700 cells), but not the carry-save rows, the row's step selection and the buffers. Flat synthesis of commit d90ca3e gives 10,511 to 10,522 cells per decoder (about 8,930 cells of logic and flip-flops, 1,266 of them flip-flops, and about 1,580 buffers and inverters), 0.91 times the derived budget.

The soft-bit buffer's budget follows from the state that its function holds and from the reads of that state. It holds about 12,000 bits: 64 queue states of 74 bits (4,736 with the open flag), the dispatch lists (a 7-bit head, tail and block number, a 3-bit head class and a list flag for each queue, and a 7-bit link and a 10-bit length and class for each slot, 3,776 in all), the user-block counts with their flags (21 bits a queue, 1,344), the pool's 128 free flags, the row assembly, write row and capture registers (1,270) and the three chunk stages ahead of the assembler with its context (about 700). Each of the 704 table entries is written through a clock gate of its own. A table read costs about 0.8 cells per bit and entry in ASAP7, as measured on the queue table's one-hot and-or read. The queue table is read once at full width, the counts three times (8, 8 and 7 bits), the per-queue lists at 28 bits and the per-slot lists at 20 bits, 10,560 bits and entries in all, or about 8,400 cells. The searches over 64 queues and 128 slots take about 1,500 cells, and slicing, row assembly, write enables and flags about 6,200, an estimate from their structures. Flat synthesis adds buffers and inverters at about 13% of all cells, which brings the budget to about 33,000 cells. It replaces the first plan's 4,000, which could not hold the queue states alone. The PPDU fields of a queue state (time stamp, format, bandwidth, mode, MCS, DCM and user count, 46 of its 74 bits) are kept for every queue rather than for every radio, because the symbol sequence rule (:doc:`interface`, Symbol sequence) is applied per queue and nothing orders the PPDUs of one radio's content channels, so a table per radio would append or drop symbols differently whenever two queues of a radio hold different PPDUs. Flat synthesis at commit 20a1bc1 gives the buffer 40,415 cells, 12,682 of them flip-flops, which is 1.2 times the budget.

Soft-bit buffer
---------------

The buffer is four 256x128 single-port macros addressed together, so a buffer row is 512 bits at one address. A row holds 64 byte lanes with one 6-bit soft bit in the low bits of each lane, so one row is 32 trellis steps (384 payload bits). The remaining two bits of each lane carry block metadata. A slot is two rows, 64 steps, which holds the longest encoding block (the second EHT-SIG common block at 320 MHz). The 128 slots form one pool with a free list, and the address is {slot, row}, so the pool uses all 131,072 bits.

Each queue (radio and content channel, 64 queues) owns only the slot that it is filling. A block always starts at row 0 of a free slot. Completed blocks wait in dispatch order per queue, and a slot returns to the pool once its last row has been read, so a write waits only when the pool is empty. At the worst-case real rate the decoders drain blocks about twice as fast as they arrive, so the pool stays far from empty. It fills only under the saturating workload, where it throttles ingress.

The read path is fixed at four cycles from the row address register:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register
   * - 0
     - row address register, beside the macros
   * - 1
     - macro address latch (read data valid about 220 ps after the edge at the slow corner)
   * - 2
     - row capture register, 384 payload bits, in the macro channels
   * - 3
     - row register of the selected decoder, loaded from one broadcast bus
   * - 4
     - that decoder's branch-metric registers

Writes have priority, and a read that meets a write waits before the row address register. An assertion in the RTL checks the four-cycle path in every simulation.

Viterbi decoder
---------------

Each decoder computes the branch metrics of a step into registers, updates 64 path metrics of 10 bits in one cycle with modulo arithmetic, and writes the 64 decision bits of each step into its own 128x64 register file. The four branch metrics of a step, +-A +-B, share one parity, and an amount added to every candidate of a step changes no decision. Each metric is therefore taken less that of code 3 (A + B) and halved, which gives 0 for code 3, -B for code 2, -A for code 1 and -A - B for code 0. Halving divides every difference between path metrics or candidates exactly by two. The full-scale branch metrics range over -62 to +62, so the path-metric spread stays below 6 x 124 = 744 and two candidates of one compare differ by less than 744 + 124 = 868. Halved, that is 434, inside the 512 that a 10-bit modulo compare allows. The halving is what makes 10 bits enough. Without it, soft bits of -31 on both lanes from the start of a block make two candidates differ by 620 at step 6, beyond a 10-bit compare of the full-scale metrics.

Beside the three nonzero branch metrics, the branch-metric stage registers the gaps, gap c being metric c less metric 3 - c (A + B, A - B and B - A for codes 3, 2 and 1, and for code 0 its own metric). The code of a branch is 2 a + b for its coded bits a and b. A butterfly whose even predecessor takes code c into its low output, and so code 3 - c into its high output, decides the low output by the sign of the even metric less the odd metric plus gap c, and the high output by the same difference plus gap 3 - c. Each sum equals that output's candidate difference modulo 1,024. The compare then runs beside the candidate adders instead of after them, so the loop holds one carry chain and a carry-save stage rather than two carry chains. The butterflies of codes 0 and 3 take one of their two branch metrics as zero and need only one candidate adder for each output.

The row register holds the 32 lane pairs of the current row and shifts down one pair at every step, so the branch metrics always take pair 0 and the row needs no 32-way select. The top pair loads the bus at every edge of the row clock, and what it takes while shifting never reaches pair 0 within the row. Entries 0 to 63 and 64 to 127 alternate between consecutive blocks, so the traceback of one block runs while the next block's add-compare-select runs. A block never starts while the traceback that still has to read its half is running, and an RTL assertion checks that no decision entry is written before it is read. Both register-file clocks are the decoder's gated core clock. Traceback yields one bit a cycle in reverse order, and a 64-bit register on its own clock gate turns it around.

Timing budget
-------------

At the slow corner one core cycle is 1,000 ps less 30 ps of uncertainty and 5% on-chip variation on the launch and capture paths, which leaves about 920 ps for clock-to-output, logic and setup. The add-compare-select loop (path-metric register, a 10-bit compare of three operands beside the candidate adders, select, path-metric register, with the butterfly's wires) is the critical path and must fit with scan flops and clock gates in. The trace bus has 1,250 ps between its stages for a run of about 240 um on M7 with repeaters. The broadcast bus from the capture register to the decoders' row registers runs 140 to 210 um, which one cycle covers with repeaters.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - clock
     - func
     - shift
     - domain
   * - ``core_clk``
     - 1,000 ps
     - 10 ns
     - everything but the trace bus and the fabric side of ``sigx_regs``
   * - ``cap_clk``
     - 1,250 ps
     - 10 ns
     - ``sigx_trace`` alone
   * - ``fab_clk``
     - 4,000 ps
     - 10 ns
     - AHB-Lite slave and fabric registers

The three clocks are asynchronous. Clock gates on ``core_clk`` take the place of hold multiplexers wherever a register array is written one entry at a time, since ASAP7 has no enable flip-flop: each decoder gates its own clock while idle, and its row, metric and reversal registers; the combiner gates each row of its copy-sum ring, its read window and its header, column and output registers; the RU map builder gates each of its 64 contexts; the soft-bit buffer gates each entry of its queue states, count arrays and slot lists. Every gate's test enable is ``scan_en``. Setup uncertainty is 3% of each period (30, 38 and 120 ps) and hold uncertainty 8 ps.

Resets
------

All flops reset synchronously, since no ASAP7 scan flop has an asynchronous reset. ``core_rst_n`` is asynchronous and passes a two-flop synchronizer into the core domain, so the core enters and leaves reset two edges after the port. In test mode ``scan_mode`` holds the synchronized reset inactive. ``ahb_hresetn`` is asserted and released synchronously to ``fab_clk`` by the system, as AMBA provides it, and is timed as an AHB input, so the fabric logic leaves reset at the same edge as the bus master and a transfer in the first cycle after reset is taken. The trace stages have no reset. :doc:`interface`, Resets, gives what each reset does alone.

Crossings
---------

``cap_clk`` crosses nothing. Between ``fab_clk`` and ``core_clk`` there are two handshakes, both four-phase request and acknowledge with each handshake signal through a ``sigx_sync`` two-flop synchronizer:

- configuration: the fabric side holds ``CTRL`` and ``RADIO_EN`` in a transfer register while the request is high, and the core loads them when it sees the request rise;
- status: the core loads a snapshot of every counter and of ``STATUS`` when it sees the request rise and holds it until the next request, and the fabric side copies the snapshot when it sees the acknowledge rise.

The fabric side repeats the handshake continuously, so a core reset is followed by a fresh configuration and the snapshot is at most one round old. One round is about two fabric cycles and two core cycles of synchronization in each direction, about 12 fabric cycles in all. The held data crosses as a qualified crossing. Each crossing's data path is bounded by a ``set_max_delay`` of one period of the faster clock, with its reason in the SDC.

Scan
----

Every flop is a scan flop (SDFH, swapped after synthesis, since the flow cannot map scan cells on ASAP7). There are 32 chains, balanced within 10%. A chain changes clock domain only through a lockup latch, and no chain ends on a synchronizer's first stage. Chains are stitched by placement, and start and end on core flops near the south edge, so that ``scan_in`` and ``scan_out`` are timed on ``core_clk`` in ``func`` too. In ``shift`` all three clocks run at 100 MHz with ``scan_mode`` held high by case analysis, and ``scan_en`` is timed from its 3.0 ns input delay to the SE pins of the scan flops and the test enables of the clock gates. In ``func`` both are held low by case analysis. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

The stitch follows global placement. The scan flops are split west to east into 64 columns of equal count; chain *k* climbs column 2\ *k* from south to north and comes back down column 2\ *k* + 1, so both of its ends lie near the south edge and the chains differ by one flop at most. Within each run of 24 flops along a column, flops of the chain's current domain come first, which keeps domain changes, and so lockup latches (``DLLx1``, open while the launching clock is low), to a few per chain. Each end gets a port buffer. Once the clock tree is built, each chain keeps its flops and both ends and its inner flops are ordered again by clock leaf (``flow/scan_order.tcl``): the flops of one leaf net follow each other, the leaves under one parent net follow each other, and each group takes the mean place of its flops along the old chain. A scan input fed from another leaf misses hold at the fast corner wherever the two clock paths part near the root, while one fed from its own leaf does not. In ``func`` the lockup paths between two clocks are bounded by ``set_max_delay`` with no hold check, since ``scan_en`` is low and the next flop never takes its scan input; in ``shift`` the three clocks run in phase and the SDC times the paths between them like those within one clock.

Floorplan
---------

The die is twice as tall (north to south) as it is wide. At 52% utilization ((cells + macros) / core) the first estimate is about 125 x 250 um: about 7,700 um2 of cells and 8,146 um2 of macros (4 x 16.72 x 84 um, 4 x 8.36 x 33.6 um and 2 x 16.72 x 42 um). The outline was fixed at RTL freeze (commit 6603e9f) from the area measured in run 4: 21,948 um2 of cells and 7,865 um2 of macros give 172.8 x 345.6 um at 52%, and the flow uses that outline from then on.

.. code-block:: text

               north: trace_in, trace_credit_out, ahb_*, fab_clk, cap_clk
    +-----------------------------------------------------------+
    | trace stage 1 (data) and stage 2 (credit)  | regs, CDC    |
    | [rf0]  decoder 0            decoder 1  [rf1]              |
    |-----------------------------------------------------------|
    | ingress  |M0 |M1 |  channel  |M2 |M3 |  retire, parser,  |
    | combiner |<- | ->|  capture  |<- | ->|  RU map           |
    |-----------------------------------------------------------|
    | [rf2]  decoder 2            decoder 3  [rf3]              |
    |                                 formatter  [recq0][recq1] |
    | trace stage 2 (data) and stage 1 (credit)                 |
    +-----------------------------------------------------------+
               south: trace_out, trace_credit_in, scan_*
    west: ing_*, core_clk, core_rst_n             east: rec_*

- The soft-buffer macros form one band at mid-height in two back-to-back pairs with their pins facing three channels. The row address register, the row assembly register and the capture register sit in these channels, and the broadcast bus runs north and south from them to the decoders.
- Two decoders sit above the band and two below. Each register file sits at the die edge beside its decoder, pins facing it.
- Data flows west to east: ingress pins and the combiner in the west channel, the parser and RU map east of the band, and the record formatter and record queue macros in the south-east next to the ``rec_*`` pins.
- The trace bus pins are spread evenly over the north and south edges in the same order, so each bit runs straight. Its first data stage is placed along the north edge and its second along the south edge, and the long run between them is routed on M7, which keeps M2 to M6 over the macro field for the decoders and buffer reads. The credit bits run the other way.
- Macros stay in R0 or MY with their M4 pins facing logic, on the placement grid, with halos that keep pin access and taps.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps, narrow M7 straps are spaced to leave the trace bus its tracks, and an M8 and M9 mesh carries only power, with the block's supply pins on M9. The macros' M4 rails join M5 straps over them. Static drop must stay within 3% on each rail at the macro powers of the requirements (4 mW per 256x128, 2.5 mW per 128x64 register file, 2 mW per 256x64). Since the top level's own drop adds to this block's, the block keeps its share of that limit within the 3% it is given. Signals use M1 to M7 only, and SLVT cells are at most 28% of all cells.

Flow
----

Synthesis runs in OpenROAD-flow-scripts on a copy of the ASAP7 platform that the kit script makes at build time without the withdrawn fakeram7_256x256, so that any instance of it fails the build. The stages after synthesis are the project's own Tcl: floorplan and macros, power grid, scan swap and stitch, placement, clock tree, routing and ECO, each saving a database.

Clock trees are built on the placed, stitched design with the macro clock pins held out: each macro's clock pin then gets a buffer of its own, fed from the net above the leaf of the register that launches its write data (its read address for a read clock), so that the macro's edge comes with that register's rather than on a tree of its own. Where that register sits behind a clock gate, the buffer is fed from the net of the tree that feeds the gate, so the macro's edge comes a little before the register's. Where the gate hangs outside the macro's own tree, the buffer is fed from the net of that tree whose driver lies nearest the pin. Clock wires are estimated on M5. After the tree the SDC is read again, so that the port budgets count from the registers' mean arrival, and setup, SLVT recovery (an SLVT cell with more than 150 ps to spare goes to RVT) and hold repair run at both corners. Global routing repairs again on its wires, repairs antennas, and detailed routing runs on M1 to M7; fill, the final database and the stream-out through the platform's layer map follow.
