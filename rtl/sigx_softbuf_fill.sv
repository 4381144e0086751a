module sigx_softbuf_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [63:0]  cb_hdr,
  input  logic [95:0]  cb_steps,
  input  logic [3:0]   cb_count,
  input  logic         cb_first,
  input  logic         cb_last,
  output logic [5:0]   header_queue,
  output logic [5:0]   header_next_queue,
  output logic [63:0]  header_next_select,
  output logic         header_load,
  output logic         stage_load,
  input  logic         header_known,
  input  logic [6:0]   header_blocks,
  input  logic         header_odd,
  output logic [5:0]   fill_queue,
  output logic [5:0]   fill_next_queue,
  output logic         fill_load,
  input  logic         fill_known,
  input  logic [6:0]   fill_blocks,
  input  logic         fill_odd,
  input  logic [63:0]  touch_pending,
  output logic         touch_taken,
  output logic [5:0]   touch_queue,
  output logic         common_pushed,
  output logic         ppdu_started,
  output logic [5:0]   ppdu_queue,
  input  logic         spare_valid,
  input  logic [6:0]   spare_slot,
  output logic         spare_take,
  output logic         slot_free,
  output logic [6:0]   slot_free_slot,
  output logic         push_valid,
  output logic [5:0]   push_queue,
  output logic [63:0]  push_select,
  output logic [6:0]   push_slot,
  output logic [6:0]   push_length,
  output logic [2:0]   push_class,
  output logic         seq_drop,
  output logic         unfinished,
  output logic         write_load,
  output logic [7:0]   write_address,
  output logic [383:0] write_payload,
  output logic [54:0]  write_meta,
  input  logic         write_free,
  output logic         merge_request,
  output logic [7:0]   merge_address,
  input  logic         merge_grant,
  input  logic         merge_ready,
  input  logic [383:0] row_bus
);

  localparam logic [1:0] KIND_COMMON_1 = 2'd0;
  localparam logic [1:0] KIND_COMMON_2 = 2'd1;
  localparam logic [1:0] KIND_USER = 2'd2;
  localparam logic [1:0] KIND_FIRST = 2'd3;

  localparam logic [2:0] CLASS_USER = 3'd0;
  localparam logic [2:0] CLASS_COMMON = 3'd1;
  localparam logic [2:0] CLASS_LAST = 3'd2;
  localparam logic [2:0] CLASS_LAST_MINUS_ONE = 3'd3;
  localparam logic [2:0] CLASS_WAIT_HE = 3'd4;
  localparam logic [2:0] CLASS_WAIT_EHT = 3'd5;

  localparam logic [2:0] ACTION_TOUCH = 3'd0;
  localparam logic [2:0] ACTION_NEW = 3'd1;
  localparam logic [2:0] ACTION_APPEND = 3'd2;
  localparam logic [2:0] ACTION_END_NEW = 3'd3;
  localparam logic [2:0] ACTION_END_DROP = 3'd4;
  localparam logic [2:0] ACTION_DROP = 3'd5;

  localparam logic [1:0] PHASE_RUN = 2'd0;
  localparam logic [1:0] PHASE_END = 2'd1;
  localparam logic [1:0] PHASE_DROP = 2'd2;

  localparam logic [1:0] MERGE_NONE = 2'd0;
  localparam logic [1:0] MERGE_WAIT = 2'd1;
  localparam logic [1:0] MERGE_FLIGHT = 2'd2;

  typedef struct packed {
    logic [4:0]  symbol;
    logic [31:0] time_stamp;
    logic        eht;
    logic [2:0]  bandwidth;
    logic [1:0]  mode;
    logic [3:0]  mcs;
    logic        dcm;
    logic [6:0]  slot;
    logic [5:0]  steps;
    logic [1:0]  kind;
    logic [6:0]  index;
    logic [2:0]  user_count;
  } queue_entry_t;

  // header fields
  function automatic logic [5:0] header_queue_of(input logic [63:0] header);
    return {header[2:0], header[11:9]};
  endfunction

  function automatic logic [6:0] common_length(input logic eht, input logic [2:0] bandwidth, input logic [1:0] kind);
    logic [6:0] length;
    if (kind == KIND_FIRST) begin
      length = 7'd52;
    end else if (!eht) begin
      case (bandwidth)
        3'd0, 3'd1: length = 7'd18;
        3'd2: length = 7'd27;
        default: length = 7'd43;
      endcase
    end else if (kind == KIND_COMMON_2) begin
      length = bandwidth == 3'd4 ? 7'd64 : 7'd28;
    end else begin
      length = bandwidth <= 3'd1 ? 7'd36 : 7'd45;
    end
    return length;
  endfunction

  function automatic logic [6:0] block_length(input logic eht, input logic [2:0] bandwidth, input logic [1:0] kind, input logic [6:0] index, input logic known, input logic [6:0] blocks, input logic odd);
    logic [6:0] length;
    if (kind != KIND_USER) begin
      length = common_length(eht, bandwidth, kind);
    end else if (known && odd && index == blocks - 7'd1) begin
      length = eht ? 7'd32 : 7'd31;
    end else begin
      length = eht ? 7'd54 : 7'd52;
    end
    return length;
  endfunction

  function automatic logic block_padding(input logic [1:0] kind, input logic [6:0] index, input logic known, input logic [6:0] blocks);
    return kind == KIND_USER && (index[6] || (known && index >= blocks));
  endfunction

  // user blocks of a content channel counted from the header: HE compressed splits U + 1, EHT SU has none
  function automatic logic [7:0] header_count(input logic eht, input logic [2:0] bandwidth, input logic [2:0] channel, input logic [2:0] user_count);
    logic [3:0] total;
    logic [3:0] users;
    total = {1'b0, user_count} + 4'd1;
    if (eht) begin
      users = 4'd0;
    end else if (bandwidth == 3'd0) begin
      users = total;
    end else if (channel == 3'd0) begin
      users = (total + 4'd1) >> 1;
    end else begin
      users = total >> 1;
    end
    return {3'd0, 4'((users + 4'd1) >> 1), users[0]};
  endfunction

  function automatic logic [1:0] first_kind(input logic eht, input logic [1:0] mode);
    logic [1:0] kind;
    if (mode == 2'd0) begin
      kind = KIND_COMMON_1;
    end else if (!eht) begin
      kind = KIND_USER;
    end else begin
      kind = KIND_FIRST;
    end
    return kind;
  endfunction

  function automatic logic [1:0] following_kind(input logic eht, input logic [2:0] bandwidth, input logic [1:0] kind);
    return (kind == KIND_COMMON_1 && eht && bandwidth >= 3'd3) ? KIND_COMMON_2 : KIND_USER;
  endfunction

  function automatic logic [6:0] following_index(input logic [1:0] kind, input logic [6:0] index);
    logic [6:0] value;
    if (kind != KIND_USER) begin
      value = 7'd0;
    end else if (index[6]) begin
      value = index;
    end else begin
      value = index + 7'd1;
    end
    return value;
  endfunction

  function automatic logic [2:0] block_class(input logic eht, input logic [2:0] bandwidth, input logic [1:0] mode, input logic [1:0] kind, input logic known);
    logic [2:0] value;
    case (kind)
      KIND_USER: value = known ? CLASS_USER : (eht ? CLASS_WAIT_EHT : CLASS_WAIT_HE);
      KIND_COMMON_2: value = CLASS_LAST;
      KIND_FIRST: value = mode == 2'd2 ? CLASS_LAST_MINUS_ONE : CLASS_COMMON;
      default: value = (mode == 2'd0 && !(eht && bandwidth >= 3'd3)) ? CLASS_LAST : CLASS_COMMON;
    endcase
    return value;
  endfunction

  function automatic logic [5:0] lowest_queue(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] member;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8 * g +: 8];
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    group_bits = '0;
    for (int g = 0; g < 8; g++) begin
      group_bits = group_bits | (bits[8 * g +: 8] & {8{group == 3'(g)}});
    end
    member = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (group_bits[m]) begin
        member = 3'(m);
      end
    end
    return {group, member};
  endfunction

  // segment limits kept in registers: steps left in the block, and the row end when the block closes just past it
  function automatic logic [3:0] room_clamp(input logic signed [7:0] room);
    logic [3:0] value;
    if (room >= 8'sd8) begin
      value = 4'd8;
    end else if (room <= 8'sd0) begin
      value = 4'd0;
    end else begin
      value = room[3:0];
    end
    return value;
  endfunction

  function automatic logic [3:0] row_clamp(input logic signed [7:0] beyond, input logic [5:0] row_room);
    return (beyond > 8'sd0 && beyond < 8'sd8 && row_room < 6'd8) ? row_room[3:0] : 4'd8;
  endfunction

  // lanes left in the row after a segment, a new row once it is full
  function automatic logic [5:0] wrap_row(input logic [5:0] row_room, input logic [3:0] steps);
    logic [6:0] left;
    left = {1'b0, row_room} - {3'd0, steps};
    return left[6] || left == 7'd0 ? 6'(left + 7'd32) : left[5:0];
  endfunction

  // block done, row done, new block, discard, chunk finished
  function automatic logic [4:0] segment_flags(input logic [3:0] avail, input logic signed [7:0] room, input logic signed [7:0] beyond, input logic [5:0] row_room, input logic [5:0] steps, input logic padding);
    logic empty;
    logic skip;
    empty = steps == 6'd0;
    skip = padding && empty;
    return {signed'({4'd0, avail}) >= room && beyond <= 8'sd0,
            {2'd0, avail} >= row_room || signed'({4'd0, avail}) >= room,
            empty,
            skip,
            skip || (signed'({4'd0, avail}) <= room && !(beyond > 8'sd0 && beyond < 8'sd8 && {2'd0, avail} > row_room))};
  endfunction

  function automatic logic lane_within(input logic [5:0] distance, input logic [3:0] avail, input logic [3:0] room_limit, input logic [3:0] row_limit);
    return distance < {2'd0, avail} && distance < {2'd0, room_limit} && distance < {2'd0, row_limit};
  endfunction

  // queue states
  logic [63:0]  queue_open;
  logic [64*$bits(queue_entry_t)-1:0] queue_entries;
  logic [63:0]  queue_write;
  logic [5:0]   next_entry_queue;
  logic [63:0]  next_entry_select;
  logic [63:0]  offered_select;
  logic [63:0]  skid_select;
  logic [63:0]  touch_select;
  logic [5:0]   touch_next;
  queue_entry_t next_entry_state;

  // input skid
  logic         ready_r;
  logic         accept;
  logic         skid_valid;
  logic [63:0]  skid_header;
  logic [95:0]  skid_steps;
  logic [3:0]   skid_count;
  logic         skid_first;
  logic         skid_last;
  logic         skid_load;
  wire          skid_clk;
  wire          entry_clk;
  wire          header_clk;

  // entry stage
  logic         entry_valid;
  logic         entry_touch;
  logic [63:0]  entry_header;
  logic [95:0]  entry_steps;
  logic [3:0]   entry_count;
  logic         entry_first;
  logic         entry_last;
  queue_entry_t entry_state;
  logic         entry_open;
  logic         entry_advance;
  logic         entry_load;
  logic         entry_from_skid;
  logic         entry_from_touch;
  logic         offered;
  logic         touch_offered;
  logic         state_load;
  logic         skid_next;
  logic         within_symbol;
  logic         touch_valid;
  logic [5:0]   touch_candidate;
  logic         entry_busy;
  logic         touch_busy;

  // header stage
  logic               header_valid;
  logic [2:0]         header_action;
  logic               header_touch;
  logic [63:0]        header_fields;
  logic [95:0]        header_steps;
  logic [3:0]         header_avail;
  logic [2:0]         header_offset;
  logic               header_first;
  logic               header_last;
  logic [6:0]         header_slot;
  logic [5:0]         header_block_steps;
  logic [1:0]         header_kind;
  logic [6:0]         header_index;
  logic               header_old_known;
  logic [6:0]         header_old_blocks;
  logic               header_old_odd;
  logic [6:0]         header_old_length;
  logic               header_old_padding;
  logic signed [7:0]  header_old_room;
  logic [5:0]         header_old_row_room;
  logic signed [7:0]  header_old_beyond;
  logic [3:0]         header_old_room_limit;
  logic [3:0]         header_old_row_limit;
  logic               header_old_dispose;
  logic [2:0]         header_old_class;
  logic               header_mode_count;
  logic [6:0]         header_mode_blocks;
  logic               header_mode_odd;
  logic [1:0]         header_new_kind;
  logic [6:0]         header_new_length;
  logic               header_new_padding;
  logic               header_taken;
  logic               header_free;

  // header stage decision
  logic [2:0]   action;
  logic         same_ppdu;
  logic         follows;
  logic         counted_in_header;
  logic [6:0]   mode_blocks;
  logic         mode_odd;
  logic [6:0]   stored_blocks;
  logic         stored_odd;
  logic         old_known;
  logic [6:0]   old_blocks;
  logic         old_odd;
  logic [6:0]         old_length;
  logic               old_padding;
  logic               old_user;
  logic               old_reached;
  logic               old_single;
  logic [6:0]         old_common;
  logic [6:0]         old_pair;
  logic [6:0]         old_short;
  logic signed [7:0]  old_base;
  logic signed [7:0]  old_room;
  logic signed [7:0]  old_beyond;
  logic [1:0]   new_kind;
  logic [63:0]  stage_header;

  // assembler context
  logic               fill_active;
  logic [1:0]         fill_phase;
  logic               fill_done;
  logic               first_pending;
  logic [63:0]        fill_header;
  logic               fill_header_load;
  wire                fill_header_clk;
  logic [6:0]         fill_slot;
  logic [5:0]         fill_steps;
  logic [1:0]         fill_kind;
  logic [6:0]         fill_index;
  logic               known_r;
  logic [6:0]         blocks_r;
  logic               odd_r;
  logic [6:0]         length_r;
  logic               padding_r;
  logic signed [7:0]  room_r;
  logic [5:0]         row_room_r;
  logic signed [7:0]  beyond_r;
  logic [3:0]         room_limit_r;
  logic [3:0]         row_limit_r;
  logic               refresh_r;
  logic               row_live;
  logic [1:0]         merge_state;
  logic [4:0]         merge_offset;
  logic [7:0]         merge_row;
  logic               merge_cancel;
  logic [383:0]       row_assembly;
  logic [31:0]        lane_merge;
  logic [31:0]        lane_place;
  wire  [31:0]        lane_clk;

  // working context: the loaded symbol in its first cycle, else the context
  logic               load;
  logic               load_new;
  logic [63:0]        work_header;
  logic [6:0]         work_slot;
  logic [5:0]         work_steps;
  logic [1:0]         work_kind;
  logic [6:0]         work_index;
  logic               work_known;
  logic [6:0]         work_blocks;
  logic               work_odd;
  logic [6:0]         work_length;
  logic               work_padding;
  logic signed [7:0]  work_room;
  logic [5:0]         work_row_room;
  logic signed [7:0]  work_beyond;
  logic [3:0]         work_room_limit;
  logic [3:0]         work_row_limit;
  logic               work_eht;
  logic [2:0]         work_bandwidth;
  logic [1:0]         work_mode;

  // segment of this cycle
  logic [3:0]   take;
  logic [4:0]   row_offset;
  logic         block_done;
  logic         row_done;
  logic         spill;
  logic         new_block;
  logic         discard;
  logic [2:0]   rotation;
  logic [95:0]  rotated;
  logic [31:0]  current_mask;
  logic [31:0]  spill_mask;
  logic         chunk_finished;
  logic [4:0]   flags_new;
  logic [4:0]   flags_old;
  logic [4:0]   flags_context;
  logic [6:0]   use_slot;
  logic         take_by_avail;
  logic         take_by_room;
  logic [5:0]   take_steps;
  logic signed [7:0] take_room;
  logic [5:0]   take_row_room;
  logic [1:0]   after_kind;
  logic [6:0]   after_index;
  logic [6:0]   after_length;
  logic         after_padding;

  // operation of this cycle
  logic         place;
  logic         merge_at_load;
  logic         merged;
  logic         place_stall;
  logic         refresh_needed;
  logic         refresh_seen;
  logic         dispose_needed;
  logic         chunk_present;
  logic         symbol_over;
  logic         do_place;
  logic         do_refresh;
  logic         do_dispose;
  logic         do_finish;
  logic         do_end;
  logic         do_skip;
  logic         flush;
  logic         merge_apply;
  logic         cancel_merge;
  logic         state_write;
  queue_entry_t state_value;
  logic         state_open;
  logic         stored;
  logic [5:0]   stored_queue;
  queue_entry_t stored_value;
  logic         stored_open;
  logic [6:0]   refresh_length;

  // results of this cycle, registered for the lists, the pool and the counters
  logic         push_now;
  logic [6:0]   push_slot_now;
  logic [6:0]   push_length_now;
  logic [2:0]   push_class_now;
  logic         free_now;
  logic         unfinished_now;

  // next context
  logic               next_active;
  logic [1:0]         next_phase;
  logic               next_done;
  logic               next_first_pending;
  logic [6:0]         next_slot;
  logic [5:0]         next_steps;
  logic [1:0]         next_kind;
  logic [6:0]         next_index;
  logic               next_known;
  logic [6:0]         next_blocks;
  logic               next_odd;
  logic [6:0]         next_length;
  logic               next_padding;
  logic signed [7:0]  next_room;
  logic [5:0]         next_row_room;
  logic signed [7:0]  next_beyond;
  logic               next_refresh;
  logic               next_row_live;

  // input skid; ready is a register
  assign cb_ready = ready_r;
  assign accept = cb_valid && cb_ready;

  // compared directly rather than decoded, since the touch pick feeds the state read
  assign entry_busy = (header_valid && header_queue_of(header_fields) == header_queue)
                   || (fill_active && fill_queue == header_queue)
                   || (stored && stored_queue == header_queue);
  assign touch_busy = (header_valid && header_queue_of(header_fields) == touch_candidate)
                   || (fill_active && fill_queue == touch_candidate)
                   || (stored && stored_queue == touch_candidate);

  // a symbol waits while an earlier symbol of its queue is still in the header stage or the assembler
  assign header_free = !header_valid || header_taken;
  assign entry_advance = entry_valid && (!(entry_first || entry_touch) || !entry_busy) && header_free;
  assign entry_from_skid = skid_valid;
  // a touch goes in only between symbols, so the chunks of a symbol stay together
  assign entry_from_touch = !skid_valid && !accept && !within_symbol && touch_valid && !touch_busy;
  assign entry_load = (!entry_valid || entry_advance) && (skid_valid || accept || entry_from_touch);

  // the state reads ignore the reset, since a reset clears the entry and the next symbol reads again
  assign offered = cb_valid && ready_r;
  assign touch_offered = !skid_valid && !offered && !within_symbol && touch_valid && !touch_busy;
  assign state_load = (!entry_valid || entry_advance) && (skid_valid || offered || touch_offered);
  assign skid_next = entry_load ? (skid_valid && accept) : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_r <= 1'b0;
      within_symbol <= 1'b0;
      skid_valid <= 1'b0;
      entry_valid <= 1'b0;
      touch_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      ready_r <= !skid_next;
      if (accept) begin
        within_symbol <= !cb_last;
      end
      if (entry_load) begin
        entry_valid <= 1'b1;
      end else if (entry_advance) begin
        entry_valid <= 1'b0;
      end
      // the bit of a touch taken now clears at this edge, so the next pick waits a cycle
      touch_valid <= (|touch_pending) && !touch_taken;
    end
    touch_candidate <= touch_next;
    for (int q = 0; q < 64; q++) begin
      touch_select[q] <= touch_next == 6'(q);
    end
  end

  assign touch_next = lowest_queue(touch_pending);
  assign skid_load = accept && (skid_valid || !entry_load);

  sigx_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_header <= cb_hdr;
    skid_select <= offered_select;
    skid_steps <= cb_steps;
    skid_count <= cb_count;
    skid_first <= cb_first;
    skid_last <= cb_last;
  end

  sigx_clock_gate entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_touch <= entry_from_touch;
    if (entry_from_skid) begin
      entry_header <= skid_header;
      entry_steps <= skid_steps;
      entry_count <= skid_count;
      entry_first <= skid_first;
      entry_last <= skid_last;
    end else begin
      entry_header <= cb_hdr;
      entry_steps <= cb_steps;
      entry_count <= cb_count;
      entry_first <= cb_first;
      entry_last <= cb_last;
    end
    if (entry_from_touch) begin
      entry_header[2:0] <= touch_candidate[5:3];
      entry_header[11:9] <= touch_candidate[2:0];
    end
  end

  assign touch_taken = entry_load && entry_from_touch;
  assign header_next_queue = next_entry_queue;
  assign header_next_select = next_entry_select;
  assign header_load = state_load;
  assign stage_load = entry_advance;
  assign touch_queue = touch_candidate;

  // header stage: symbol sequence and block lengths
  assign header_queue = header_queue_of(entry_header);

  // the state of the next symbol's queue is read as its chunk enters; a waiting entry follows the write-back.
  // each source keeps its queue decoded, so the read select waits for no decode after the source choice
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      offered_select[q] = header_queue_of(cb_hdr) == 6'(q);
    end
    if (skid_valid) begin
      next_entry_queue = header_queue_of(skid_header);
      next_entry_select = skid_select;
    end else if (offered) begin
      next_entry_queue = header_queue_of(cb_hdr);
      next_entry_select = offered_select;
    end else begin
      next_entry_queue = touch_candidate;
      next_entry_select = touch_select;
    end
    next_entry_state = '0;
    for (int q = 0; q < 64; q++) begin
      next_entry_state = next_entry_state | (queue_entries[$bits(queue_entry_t) * q +: $bits(queue_entry_t)] & {$bits(queue_entry_t){next_entry_select[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state_load) begin
      if (stored && stored_queue == next_entry_queue) begin
        entry_state <= stored_value;
      end else begin
        entry_state <= next_entry_state;
      end
    end else if (stored && stored_queue == header_queue) begin
      entry_state <= stored_value;
    end
    if (rst) begin
      entry_open <= 1'b0;
    end else if (state_load) begin
      if (stored && stored_queue == next_entry_queue) begin
        entry_open <= stored_open;
      end else begin
        entry_open <= |(queue_open & next_entry_select);
      end
    end else if (stored && stored_queue == header_queue) begin
      entry_open <= stored_open;
    end
  end

  always_comb begin
    same_ppdu = entry_header[63:32] == entry_state.time_stamp
             && entry_header[3] == entry_state.eht
             && entry_header[6:4] == entry_state.bandwidth
             && entry_header[8:7] == entry_state.mode
             && entry_header[22:19] == entry_state.mcs
             && entry_header[23] == entry_state.dcm;
    follows = {1'b0, entry_header[17:13]} == {1'b0, entry_state.symbol} + 6'd1;
    if (entry_touch) begin
      action = ACTION_TOUCH;
    end else if (!entry_open) begin
      action = entry_header[17:13] == 5'd0 ? ACTION_NEW : ACTION_DROP;
    end else if (entry_header[17:13] == 5'd0) begin
      action = ACTION_END_NEW;
    end else if (follows && same_ppdu) begin
      action = ACTION_APPEND;
    end else begin
      action = ACTION_END_DROP;
    end

    // the header count of a ppdu comes from its symbol 0
    counted_in_header = entry_header[8:7] == 2'd1;
    {mode_blocks, mode_odd} = header_count(entry_header[3], entry_header[6:4], entry_header[11:9], entry_header[26:24]);
    // the open ppdu's own format and bandwidth, since a symbol that ends it carries another ppdu's header
    {stored_blocks, stored_odd} = header_count(entry_state.eht, entry_state.bandwidth, entry_header[11:9], entry_state.user_count);

    // the open ppdu's count: the user count of its symbol 0 when counted in the header, else the count state
    if (entry_state.mode == 2'd1) begin
      old_known = 1'b1;
      old_blocks = stored_blocks;
      old_odd = stored_odd;
    end else begin
      old_known = header_known;
      old_blocks = header_blocks;
      old_odd = header_odd;
    end
    old_padding = entry_state.kind == KIND_USER && (entry_state.index[6] || (old_known && entry_state.index >= old_blocks));

    // the length is one of a few constants, so room and beyond are taken from each in parallel
    old_user = entry_state.kind == KIND_USER;
    old_single = old_known && old_odd && entry_state.index + 7'd1 == old_blocks;
    old_common = common_length(entry_state.eht, entry_state.bandwidth, entry_state.kind);
    old_pair = entry_state.eht ? 7'd54 : 7'd52;
    old_short = entry_state.eht ? 7'd32 : 7'd31;
    old_base = entry_state.steps[5] ? 8'sd64 : 8'sd32;
    if (!old_user) begin
      old_length = old_common;
      old_room = signed'({1'b0, old_common}) - signed'({2'b0, entry_state.steps});
      old_beyond = signed'({1'b0, old_common}) - old_base;
    end else if (old_single) begin
      old_length = old_short;
      old_room = signed'({1'b0, old_short}) - signed'({2'b0, entry_state.steps});
      old_beyond = signed'({1'b0, old_short}) - old_base;
    end else begin
      old_length = old_pair;
      old_room = signed'({1'b0, old_pair}) - signed'({2'b0, entry_state.steps});
      old_beyond = signed'({1'b0, old_pair}) - old_base;
    end

    // steps against each possible length, so the test does not wait for the length select
    if (old_user) begin
      if (old_single) begin
        old_reached = entry_state.eht ? entry_state.steps >= 6'd32 : entry_state.steps >= 6'd31;
      end else begin
        old_reached = entry_state.eht ? entry_state.steps >= 6'd54 : entry_state.steps >= 6'd52;
      end
    end else if (entry_state.kind == KIND_FIRST) begin
      old_reached = entry_state.steps >= 6'd52;
    end else if (!entry_state.eht) begin
      case (entry_state.bandwidth)
        3'd0, 3'd1: old_reached = entry_state.steps >= 6'd18;
        3'd2: old_reached = entry_state.steps >= 6'd27;
        default: old_reached = entry_state.steps >= 6'd43;
      endcase
    end else if (entry_state.kind == KIND_COMMON_2) begin
      old_reached = entry_state.bandwidth == 3'd4 ? 1'b0 : entry_state.steps >= 6'd28;
    end else begin
      old_reached = entry_state.bandwidth <= 3'd1 ? entry_state.steps >= 6'd36 : entry_state.steps >= 6'd45;
    end
    new_kind = first_kind(entry_header[3], entry_header[8:7]);

    // a touch has no header of its own, and a ppdu keeps the user count of its symbol 0
    stage_header = entry_header;
    if (action == ACTION_APPEND || entry_touch) begin
      stage_header[26:24] = entry_state.user_count;
    end
    if (entry_touch) begin
      stage_header[63:32] = entry_state.time_stamp;
      stage_header[3] = entry_state.eht;
      stage_header[6:4] = entry_state.bandwidth;
      stage_header[8:7] = entry_state.mode;
      stage_header[17:13] = entry_state.symbol;
      stage_header[18] = 1'b0;
      stage_header[22:19] = entry_state.mcs;
      stage_header[23] = entry_state.dcm;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
      seq_drop <= 1'b0;
    end else begin
      if (entry_advance && !(entry_touch && !entry_open)) begin
        header_valid <= 1'b1;
      end else if (header_taken) begin
        header_valid <= 1'b0;
      end
      seq_drop <= entry_advance && entry_first && !entry_touch && (action == ACTION_DROP || action == ACTION_END_DROP);
    end
    if (entry_advance) begin
      header_avail <= entry_count;
      header_offset <= 3'd0;
    end else if (header_valid && !header_taken && do_place) begin
      header_avail <= header_avail - take;
      header_offset <= header_offset + take[2:0];
    end
  end

  sigx_clock_gate header_gate (
    .clk         (clk),
    .enable      (entry_advance),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_action <= action;
    header_touch <= entry_touch;
    header_fields <= stage_header;
    header_steps <= entry_steps;
    header_first <= entry_first || entry_touch;
    header_last <= entry_last || entry_touch;
    header_slot <= entry_state.slot;
    header_block_steps <= entry_state.steps;
    header_kind <= entry_state.kind;
    header_index <= entry_state.index;
    header_old_known <= old_known;
    header_old_blocks <= old_blocks;
    header_old_odd <= old_odd;
    header_old_length <= old_length;
    header_old_padding <= old_padding;
    header_old_room <= old_room;
    header_old_row_room <= 6'd32 - {1'b0, entry_state.steps[4:0]};
    header_old_beyond <= old_beyond;
    header_old_room_limit <= room_clamp(old_room);
    header_old_row_limit <= row_clamp(old_beyond, 6'd32 - {1'b0, entry_state.steps[4:0]});
    header_old_dispose <= entry_state.steps != 6'd0 && (old_padding || old_reached);
    header_old_class <= block_class(entry_state.eht, entry_state.bandwidth, entry_state.mode, entry_state.kind, old_known);
    header_mode_count <= counted_in_header;
    header_mode_blocks <= mode_blocks;
    header_mode_odd <= mode_odd;
    header_new_kind <= new_kind;
    header_new_length <= block_length(entry_header[3], entry_header[6:4], new_kind, 7'd0, counted_in_header, mode_blocks, mode_odd);
    header_new_padding <= block_padding(new_kind, 7'd0, counted_in_header, mode_blocks);
  end

  // assembler
  assign load = !fill_active && header_valid && header_first;
  assign load_new = load && header_action == ACTION_NEW;

  always_comb begin
    if (load_new) begin
      work_header = header_fields;
      work_slot = header_slot;
      work_steps = 6'd0;
      work_kind = header_new_kind;
      work_index = 7'd0;
      work_known = header_mode_count;
      work_blocks = header_mode_blocks;
      work_odd = header_mode_odd;
      work_length = header_new_length;
      work_padding = header_new_padding;
      work_room = signed'({1'b0, header_new_length});
      work_row_room = 6'd32;
      work_beyond = signed'({1'b0, header_new_length}) - 8'sd32;
      work_room_limit = 4'd8;
      work_row_limit = 4'd8;
    end else if (load) begin
      work_header = header_fields;
      work_slot = header_slot;
      work_steps = header_block_steps;
      work_kind = header_kind;
      work_index = header_index;
      work_known = header_old_known;
      work_blocks = header_old_blocks;
      work_odd = header_old_odd;
      work_length = header_old_length;
      work_padding = header_old_padding;
      work_room = header_old_room;
      work_row_room = header_old_row_room;
      work_beyond = header_old_beyond;
      work_room_limit = header_old_room_limit;
      work_row_limit = header_old_row_limit;
    end else begin
      work_header = fill_header;
      work_slot = fill_slot;
      work_steps = fill_steps;
      work_kind = fill_kind;
      work_index = fill_index;
      work_known = known_r;
      work_blocks = blocks_r;
      work_odd = odd_r;
      work_length = length_r;
      work_padding = padding_r;
      work_room = room_r;
      work_row_room = row_room_r;
      work_beyond = beyond_r;
      work_room_limit = room_limit_r;
      work_row_limit = row_limit_r;
    end
    work_eht = work_header[3];
    work_bandwidth = work_header[6:4];
    work_mode = work_header[8:7];
  end

  assign fill_queue = header_queue_of(fill_header);
  assign fill_next_queue = header_queue_of(header_fields);
  assign fill_load = fill_header_load;
  assign ppdu_queue = header_queue_of(work_header);

  // segment: the chunk rest, the block rest, or the row rest when the block closes just past the row
  always_comb begin
    take = header_avail;
    if (work_room_limit < take) begin
      take = work_room_limit;
    end
    if (work_row_limit < take) begin
      take = work_row_limit;
    end
    row_offset = work_steps[4:0];
    // flags are computed for each source of the working context and selected last, so the stall waits for neither take nor the select
    flags_new = segment_flags(header_avail, signed'({1'b0, header_new_length}), signed'({1'b0, header_new_length}) - 8'sd32, 6'd32, 6'd0, header_new_padding);
    flags_old = segment_flags(header_avail, header_old_room, header_old_beyond, header_old_row_room, header_block_steps, header_old_padding);
    flags_context = segment_flags(header_avail, room_r, beyond_r, row_room_r, fill_steps, padding_r);
    if (load_new) begin
      {block_done, row_done, new_block, discard, chunk_finished} = flags_new;
    end else if (load) begin
      {block_done, row_done, new_block, discard, chunk_finished} = flags_old;
    end else begin
      {block_done, row_done, new_block, discard, chunk_finished} = flags_context;
    end
    spill = {2'd0, header_avail} > work_row_room && work_beyond >= 8'sd8;
    rotation = row_offset[2:0] - header_offset;
    rotated = '0;
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 8; i++) begin
        rotated[12 * i +: 12] = rotated[12 * i +: 12] | (header_steps[12 * ((i - r) & 7) +: 12] & {12{rotation == 3'(r)}});
      end
    end
    // lane p is written when its distance from the row offset is below all three limits
    for (int p = 0; p < 32; p++) begin
      current_mask[p] = 5'(p) >= row_offset && lane_within(6'(p) - {1'b0, row_offset}, header_avail, work_room_limit, work_row_limit);
      spill_mask[p] = lane_within(6'(p + 32) - {1'b0, row_offset}, header_avail, work_room_limit, work_row_limit);
    end
    use_slot = new_block ? spare_slot : work_slot;

    // counters after the segment, one candidate per limit so no adder waits for take
    take_by_avail = header_avail <= work_room_limit && header_avail <= work_row_limit;
    take_by_room = !take_by_avail && work_room_limit <= work_row_limit;
    if (take_by_avail) begin
      take_steps = work_steps + {2'd0, header_avail};
      take_room = work_room - signed'({4'd0, header_avail});
      take_row_room = wrap_row(work_row_room, header_avail);
    end else if (take_by_room) begin
      take_steps = work_steps + {2'd0, work_room_limit};
      take_room = work_room - signed'({4'd0, work_room_limit});
      take_row_room = wrap_row(work_row_room, work_room_limit);
    end else begin
      take_steps = work_steps + {2'd0, work_row_limit};
      take_room = work_room - signed'({4'd0, work_row_limit});
      take_row_room = wrap_row(work_row_room, work_row_limit);
    end
    after_kind = following_kind(work_eht, work_bandwidth, work_kind);
    after_index = following_index(work_kind, work_index);
    after_length = block_length(work_eht, work_bandwidth, after_kind, after_index, work_known, work_blocks, work_odd);
    after_padding = block_padding(after_kind, after_index, work_known, work_blocks);
  end

  // a count that comes back for the open ppdu refreshes the lengths over two cycles, seen a cycle later
  assign refresh_needed = fill_active && fill_phase == PHASE_RUN && !known_r && fill_header[8:7] != 2'd1 && fill_known;
  assign do_refresh = (refresh_seen && fill_active && fill_phase == PHASE_RUN && !known_r) || refresh_r;
  assign refresh_length = block_length(fill_header[3], fill_header[6:4], fill_kind, fill_index, 1'b1, fill_blocks, fill_odd);

  assign dispose_needed = fill_active && fill_phase == PHASE_RUN && !do_refresh && fill_steps != 6'd0 && (padding_r || room_r <= 8'sd0);
  assign chunk_present = header_valid && (!header_first || first_pending);
  assign symbol_over = fill_done || (header_valid && header_first && !first_pending);
  assign place = load_new
              || (load && header_action == ACTION_APPEND && !header_old_dispose)
              || (fill_active && fill_phase == PHASE_RUN && !do_refresh && !dispose_needed && chunk_present && !fill_done);
  assign merge_at_load = load && header_action == ACTION_APPEND && !header_old_dispose && header_block_steps[4:0] != 5'd0;
  assign merged = merge_state == MERGE_NONE || merge_apply;
  assign place_stall = !discard && ((new_block && !spare_valid) || (row_done && (!write_free || !merged || merge_at_load)));

  always_comb begin
    do_place = place && !place_stall;
    do_dispose = dispose_needed;
    do_end = fill_active && fill_phase == PHASE_END;
    do_skip = (fill_active && fill_phase == PHASE_DROP && chunk_present) || (!fill_active && header_valid && !header_first);
    do_finish = fill_active && fill_phase == PHASE_RUN && !do_refresh && !dispose_needed && !chunk_present && symbol_over;

    next_active = fill_active;
    next_phase = fill_phase;
    next_done = fill_done;
    next_first_pending = first_pending;
    next_slot = fill_slot;
    next_steps = fill_steps;
    next_kind = fill_kind;
    next_index = fill_index;
    next_known = known_r;
    next_blocks = blocks_r;
    next_odd = odd_r;
    next_length = length_r;
    next_padding = padding_r;
    next_room = room_r;
    next_row_room = row_room_r;
    next_beyond = beyond_r;
    next_refresh = 1'b0;
    next_row_live = row_live;

    header_taken = 1'b0;
    spare_take = 1'b0;
    free_now = 1'b0;
    push_now = 1'b0;
    push_slot_now = work_slot;
    push_length_now = work_length;
    push_class_now = block_class(work_eht, work_bandwidth, work_mode, work_kind, work_known);
    unfinished_now = 1'b0;
    ppdu_started = 1'b0;
    write_load = 1'b0;
    flush = 1'b0;
    cancel_merge = 1'b0;
    state_write = 1'b0;

    // load a symbol or a touch
    if (load) begin
      next_active = 1'b1;
      next_slot = work_slot;
      next_steps = work_steps;
      next_kind = work_kind;
      next_index = work_index;
      next_known = work_known;
      next_blocks = work_blocks;
      next_odd = work_odd;
      next_length = work_length;
      next_padding = work_padding;
      next_room = work_room;
      next_row_room = work_row_room;
      next_beyond = work_beyond;
      next_row_live = 1'b0;
      next_done = header_touch;
      next_first_pending = !header_touch;
      case (header_action)
        ACTION_TOUCH: begin
          next_phase = PHASE_RUN;
          header_taken = 1'b1;
        end
        ACTION_NEW: begin
          next_phase = PHASE_RUN;
          ppdu_started = 1'b1;
        end
        ACTION_APPEND: begin
          next_phase = PHASE_RUN;
        end
        ACTION_DROP: begin
          next_phase = PHASE_DROP;
        end
        default: begin
          next_phase = PHASE_END;
        end
      endcase
    end

    // the open ppdu ends before a new one starts or the symbol is dropped; a user block
    // whose length waits on the count is kept as a candidate, as at a last symbol. The
    // context header is the ending symbol's by now, so the class is the open ppdu's own
    if (do_end) begin
      push_class_now = header_old_class;
      if (fill_steps != 6'd0) begin
        if (padding_r) begin
          free_now = 1'b1;
        end else if (room_r <= 8'sd0) begin
          push_now = 1'b1;
        end else if (fill_kind == KIND_USER && !known_r) begin
          push_now = 1'b1;
          push_length_now = {1'b0, fill_steps};
        end else begin
          free_now = 1'b1;
          unfinished_now = 1'b1;
        end
      end
      if (header_action == ACTION_END_NEW) begin
        next_phase = PHASE_RUN;
        next_steps = 6'd0;
        next_kind = header_new_kind;
        next_index = 7'd0;
        next_known = header_mode_count;
        next_blocks = header_mode_blocks;
        next_odd = header_mode_odd;
        next_length = header_new_length;
        next_padding = header_new_padding;
        next_room = signed'({1'b0, header_new_length});
        next_row_room = 6'd32;
        next_beyond = signed'({1'b0, header_new_length}) - 8'sd32;
        ppdu_started = 1'b1;
      end else begin
        next_phase = PHASE_DROP;
        state_write = 1'b1;
      end
    end

    // symbols that fail the sequence rule
    if (do_skip) begin
      header_taken = 1'b1;
      next_first_pending = 1'b0;
      if (header_last) begin
        next_active = 1'b0;
      end
    end

    if (do_refresh) begin
      if (refresh_r) begin
        next_room = signed'({1'b0, length_r}) - signed'({2'b0, fill_steps});
        next_beyond = signed'({1'b0, length_r}) - (fill_steps[5] ? 8'sd64 : 8'sd32);
      end else begin
        next_known = 1'b1;
        next_blocks = fill_blocks;
        next_odd = fill_odd;
        next_length = refresh_length;
        next_padding = block_padding(fill_kind, fill_index, 1'b1, fill_blocks);
        next_refresh = 1'b1;
      end
    end

    // the count made the block padding or complete
    if (do_dispose) begin
      if (padding_r) begin
        free_now = 1'b1;
        next_steps = 6'd0;
        next_row_live = 1'b0;
        cancel_merge = 1'b1;
      end else if (!row_live || length_r <= {1'b0, fill_steps[5], 5'd0} || (write_free && merged)) begin
        flush = row_live && length_r > {1'b0, fill_steps[5], 5'd0};
        cancel_merge = !flush;
        push_now = 1'b1;
        next_steps = 6'd0;
        next_kind = after_kind;
        next_index = after_index;
        next_length = after_length;
        next_padding = after_padding;
        next_room = signed'({1'b0, after_length});
        next_row_room = 6'd32;
        next_beyond = signed'({1'b0, after_length}) - 8'sd32;
        next_row_live = 1'b0;
      end
    end

    // place a chunk segment
    if (do_place) begin
      if (discard) begin
        header_taken = 1'b1;
        next_first_pending = 1'b0;
        if (header_last) begin
          next_done = 1'b1;
        end
      end else begin
        if (new_block) begin
          spare_take = 1'b1;
          next_slot = spare_slot;
        end
        write_load = row_done;
        next_row_live = row_done ? spill : 1'b1;
        if (block_done) begin
          push_now = 1'b1;
          push_slot_now = use_slot;
          next_steps = 6'd0;
          next_kind = after_kind;
          next_index = after_index;
          next_length = after_length;
          next_padding = after_padding;
          next_room = signed'({1'b0, after_length});
          next_row_room = 6'd32;
          next_beyond = signed'({1'b0, after_length}) - 8'sd32;
        end else begin
          next_steps = take_steps;
          next_room = take_room;
          next_row_room = take_row_room;
          if (row_done) begin
            next_beyond = work_beyond - 8'sd32;
          end
        end
        if (chunk_finished) begin
          header_taken = 1'b1;
          next_first_pending = 1'b0;
          if (header_last) begin
            next_done = 1'b1;
          end
        end else begin
          next_first_pending = header_first;
        end
      end
    end else if (place && load) begin
      next_first_pending = 1'b1;
    end

    // symbol end: keep the partial row, close the ppdu on its last symbol
    if (do_finish) begin
      push_length_now = {1'b0, fill_steps};
      if (fill_header[18] && fill_steps != 6'd0 && !padding_r && (fill_kind != KIND_USER || known_r)) begin
        if (merge_state == MERGE_NONE) begin
          free_now = 1'b1;
          unfinished_now = 1'b1;
          next_active = 1'b0;
          state_write = 1'b1;
        end else begin
          cancel_merge = 1'b1;
        end
      end else if (fill_steps != 6'd0 && !padding_r && row_live) begin
        if (write_free && merged) begin
          flush = 1'b1;
          push_now = fill_header[18];
          next_row_live = 1'b0;
          next_active = 1'b0;
          state_write = 1'b1;
        end
      end else if (merge_state == MERGE_NONE) begin
        push_now = fill_header[18] && fill_steps != 6'd0 && !padding_r;
        next_active = 1'b0;
        state_write = 1'b1;
      end else begin
        cancel_merge = 1'b1;
      end
    end

    if (flush) begin
      write_load = 1'b1;
    end
  end

  // lists, pool and counters take the results a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
      slot_free <= 1'b0;
      unfinished <= 1'b0;
    end else begin
      push_valid <= push_now;
      slot_free <= free_now;
      unfinished <= unfinished_now;
    end
    push_queue <= header_queue_of(work_header);
    for (int q = 0; q < 64; q++) begin
      push_select[q] <= header_queue_of(work_header) == 6'(q);
    end
    push_slot <= push_slot_now;
    push_length <= push_length_now;
    push_class <= push_class_now;
    slot_free_slot <= work_slot;
  end

  assign common_pushed = push_valid && (push_class == CLASS_LAST || push_class == CLASS_LAST_MINUS_ONE);

  // row write and merge
  assign merge_apply = merge_ready && merge_state == MERGE_FLIGHT && !merge_cancel;

  always_comb begin
    write_address = {do_place ? use_slot : fill_slot, work_steps[5]};
    for (int p = 0; p < 32; p++) begin
      if (merge_apply && 5'(p) < merge_offset) begin
        write_payload[12 * p +: 12] = row_bus[12 * p +: 12];
      end else if (do_place && current_mask[p]) begin
        write_payload[12 * p +: 12] = rotated[12 * (p % 8) +: 12];
      end else begin
        write_payload[12 * p +: 12] = row_assembly[12 * p +: 12];
      end
    end
    write_meta = {work_header[2:0], work_header[11:9], work_header[3], work_header[6:4], work_header[8:7], work_header[26:24], work_header[63:32], work_kind, work_index[5:0]};
  end

  // a row written in this cycle took the read-back lanes already, and its spill must stay
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      lane_merge[p] = merge_apply && 5'(p) < merge_offset && !(do_place && row_done);
      lane_place[p] = do_place && !discard && (current_mask[p] || spill_mask[p]);
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_lane
    sigx_clock_gate lane_gate (
      .clk         (clk),
      .enable      (lane_merge[p] || lane_place[p]),
      .test_enable (scan_en),
      .gclk        (lane_clk[p])
    );

    logic [11:0] lane;

    always_ff @(posedge lane_clk[p]) begin
      lane <= lane_merge[p] ? row_bus[12 * p +: 12] : rotated[12 * (p % 8) +: 12];
    end

    assign row_assembly[12 * p +: 12] = lane;
  end

  // the read-back is requested in the cycle the symbol is loaded
  assign merge_request = merge_state == MERGE_WAIT || merge_at_load;
  assign merge_address = merge_at_load ? {header_slot, header_block_steps[5]} : merge_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_state <= MERGE_NONE;
      merge_cancel <= 1'b0;
    end else begin
      case (merge_state)
        MERGE_WAIT: begin
          if (merge_grant) begin
            merge_state <= MERGE_FLIGHT;
            merge_cancel <= cancel_merge;
          end else if (cancel_merge) begin
            merge_state <= MERGE_NONE;
          end
        end
        MERGE_FLIGHT: begin
          if (merge_ready) begin
            merge_state <= MERGE_NONE;
            merge_cancel <= 1'b0;
          end else if (cancel_merge) begin
            merge_cancel <= 1'b1;
          end
        end
        default: begin
          if (merge_at_load) begin
            merge_state <= merge_grant ? MERGE_FLIGHT : MERGE_WAIT;
            merge_cancel <= 1'b0;
          end
        end
      endcase
    end
    if (load) begin
      merge_offset <= header_block_steps[4:0];
      merge_row <= {header_slot, header_block_steps[5]};
    end
  end

  // context registers
  assign fill_header_load = load || (do_end && header_action == ACTION_END_NEW);

  sigx_clock_gate fill_header_gate (
    .clk         (clk),
    .enable      (fill_header_load),
    .test_enable (scan_en),
    .gclk        (fill_header_clk)
  );

  always_ff @(posedge fill_header_clk) begin
    fill_header <= header_fields;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      refresh_r <= 1'b0;
      refresh_seen <= 1'b0;
    end else begin
      fill_active <= next_active;
      refresh_r <= next_refresh;
      refresh_seen <= refresh_needed && !do_refresh && next_active && !load;
    end
    fill_phase <= next_phase;
    fill_done <= next_done;
    first_pending <= next_first_pending;
    fill_slot <= next_slot;
    fill_steps <= next_steps;
    fill_kind <= next_kind;
    fill_index <= next_index;
    known_r <= next_known;
    blocks_r <= next_blocks;
    odd_r <= next_odd;
    length_r <= next_length;
    padding_r <= next_padding;
    room_r <= next_room;
    row_room_r <= next_row_room;
    beyond_r <= next_beyond;
    room_limit_r <= room_clamp(next_room);
    row_limit_r <= row_clamp(next_beyond, next_row_room);
    row_live <= next_row_live;
  end

  // queue state write-back
  always_comb begin
    state_open = !(fill_header[18] || do_end);
    state_value.symbol = fill_header[17:13];
    state_value.time_stamp = fill_header[63:32];
    state_value.eht = fill_header[3];
    state_value.bandwidth = fill_header[6:4];
    state_value.mode = fill_header[8:7];
    state_value.mcs = fill_header[22:19];
    state_value.dcm = fill_header[23];
    state_value.slot = fill_slot;
    state_value.steps = fill_steps;
    state_value.kind = fill_kind;
    state_value.index = fill_index;
    state_value.user_count = fill_header[26:24];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 1'b0;
      queue_open <= '0;
    end else begin
      stored <= state_write;
      if (stored) begin
        queue_open[stored_queue] <= stored_open;
      end
    end
    stored_queue <= fill_queue;
    stored_value <= state_value;
    stored_open <= state_open;
  end

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      queue_write[q] = stored && stored_queue == 6'(q);
    end
  end

  sigx_softbuf_array #(
    .WIDTH ($bits(queue_entry_t)),
    .DEPTH (64)
  ) queue_state (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (queue_write),
    .data_a  (stored_value),
    .write_b ('0),
    .data_b  ('0),
    .entries (queue_entries)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      chunks_in_order: assert (!(fill_active && fill_phase == PHASE_RUN && !fill_done && header_valid && header_first && !first_pending));
    end
  end
`endif

endmodule
