module sigx_softbuf_dispatch #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    push_valid,
  input  logic [5:0]              push_queue,
  input  logic [63:0]             push_select,
  input  logic [6:0]              push_slot,
  input  logic [6:0]              push_length,
  input  logic [2:0]              push_class,
  input  logic [63:0]             count_valid,
  input  logic [63:0]             count_waiting,
  output logic [5:0]              head_queue,
  output logic [63:0]             head_select,
  input  logic [6:0]              head_blocks,
  input  logic                    head_odd,
  output logic                    request_valid,
  output logic [5:0]              request_queue,
  output logic                    request_minus_one,
  output logic [6:0]              request_slot,
  input  logic [NUM_DECODERS-1:0] dec_ready,
  output logic [NUM_DECODERS-1:0] dec_start,
  output logic [6:0]              dec_len,
  input  logic                    dsp_space,
  input  logic                    dsp_valid,
  output logic                    first_request,
  output logic [6:0]              first_slot,
  output logic [6:0]              first_listed_slot,
  output logic [2:0]              first_decoder,
  output logic                    first_direct,
  output logic                    first_last,
  output logic                    start_valid,
  output logic [2:0]              start_decoder,
  output logic [6:0]              start_slot,
  output logic [6:0]              start_length,
  output logic                    head_free,
  output logic [6:0]              head_free_slot,
  output logic                    unfinished
);

  localparam logic [2:0] CLASS_USER = 3'd0;
  localparam logic [2:0] CLASS_COMMON = 3'd1;
  localparam logic [2:0] CLASS_LAST = 3'd2;
  localparam logic [2:0] CLASS_LAST_MINUS_ONE = 3'd3;
  localparam logic [2:0] CLASS_WAIT_EHT = 3'd5;

  // queue lists of completed blocks
  logic [447:0] head_entries;
  logic [447:0] tail_entries;
  logic [447:0] index_entries;
  logic [63:0]  listed;
  logic [2:0]   head_class [64];
  logic [63:0]  pop_write;
  logic [63:0]  push_write;
  logic [63:0]  tail_write;
  logic [63:0]  index_write;
  logic [6:0]   pop_head;
  logic [6:0]   next_index;

  // per slot
  logic [895:0]  next_entries;
  logic [1279:0] block_entries;
  logic [127:0]  link_write;
  logic [127:0]  block_write;
  logic [6:0]    push_tail;
  logic [6:0]    third_head;
  logic [2:0]    third_class;

  // pick
  logic [63:0]             pushed_alone;
  logic [63:0]             ready_head;
  logic [63:0]             listed_ready;
  logic                    push_listed;
  logic [63:0]             resolvable;
  logic [63:0]             after_last;
  logic [2:0]              class_now;
  logic [NUM_DECODERS-1:0] reserved;
  logic [NUM_DECODERS-1:0] free_decoders;
  logic                    can_start;
  logic                    start_open;
  logic                    direct_open;
  logic                    inflight;
  logic                    idle;
  logic [5:0]              last_queue;
  logic [5:0]              chosen_queue;
  logic                    chosen_valid;
  logic                    chosen_start;
  logic                    direct;
  logic                    pick_direct;
  logic [2:0]              chosen_decoder;

  logic [63:0]             chosen_select;

  logic        pick_valid;
  logic [5:0]  pick_queue;
  logic [63:0] pick_select;
  logic [6:0]  pick_tail;
  logic [127:0] slot_select;
  logic [9:0]  pick_block_entry;
  logic [6:0]  pick_next_entry;
  logic        pick_tail_write;
  logic        pick_start;
  logic [2:0]  pick_decoder;

  logic [6:0]  pick_slot;
  logic        push_link;
  logic [9:0]  pick_block;
  logic [6:0]  pick_follow;
  logic        pick_last;
  logic [6:0]  pick_index;

  logic        second_valid;
  logic [5:0]  second_queue;
  logic [6:0]  second_slot;
  logic [9:0]  second_block;
  logic [6:0]  second_follow;
  logic        second_last;
  logic [6:0]  second_index;
  logic        second_start;
  logic [2:0]  second_decoder;

  logic        third_valid;
  logic [5:0]  third_queue;

  // head update
  logic [6:0]  follow;
  logic [6:0]  length;
  logic [2:0]  head_block_class;
  logic        last_entry;
  logic [6:0]  index;
  logic        eht;
  logic [6:0]  needed;
  logic        wanted;
  logic        keep;
  logic        pop;
  logic        convert;
  logic        same_queue_push;

  logic [NUM_DECODERS-1:0] start_pulse;
  logic [6:0]              start_length_r;

  function automatic logic [6:0] lowest_index(input logic [63:0] bits);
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
    return {|group_any, group, member};
  endfunction

  // the same search as a one-hot select
  function automatic logic [63:0] lowest_select(input logic [63:0] bits);
    logic [7:0]  group_any;
    logic [7:0]  group_first;
    logic [7:0]  group_bits;
    logic [7:0]  member_first;
    logic        seen;
    logic [63:0] value;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8 * g +: 8];
    end
    seen = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] && !seen;
      seen = seen || group_any[g];
    end
    group_bits = '0;
    for (int g = 0; g < 8; g++) begin
      group_bits = group_bits | (bits[8 * g +: 8] & {8{group_first[g]}});
    end
    seen = 1'b0;
    for (int m = 0; m < 8; m++) begin
      member_first[m] = group_bits[m] && !seen;
      seen = seen || group_bits[m];
    end
    for (int q = 0; q < 64; q++) begin
      value[q] = group_first[q / 8] && member_first[q % 8];
    end
    return value;
  endfunction

  function automatic logic is_last_common(input logic [2:0] value);
    return value == CLASS_LAST || value == CLASS_LAST_MINUS_ONE;
  endfunction

  function automatic logic is_common(input logic [2:0] value);
    return value == CLASS_COMMON || value == CLASS_LAST || value == CLASS_LAST_MINUS_ONE;
  endfunction

  // the pushed queue comes one-hot, so its list bit is an and-or rather than a decode and select
  assign push_listed = |(listed & push_select);

  // eligible heads; a block pushed now onto an empty list counts as its head
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      pushed_alone[q] = push_valid && push_select[q] && !listed[q];
      class_now = listed[q] ? head_class[q] : push_class;
      ready_head[q] = (listed[q] || pushed_alone[q]) && !class_now[2] && !(is_last_common(class_now) && count_waiting[q]);
      listed_ready[q] = listed[q] && !head_class[q][2] && !(is_last_common(head_class[q]) && count_waiting[q]);
      resolvable[q] = (listed[q] || pushed_alone[q]) && class_now[2] && count_valid[q];
    end
  end

  // the decoders' ready comes from far off, so it enters each decision last
  assign free_decoders = dec_ready & ~reserved;
  assign start_open = dsp_space && !inflight;
  assign can_start = start_open && (|free_decoders);
  assign idle = !pick_valid && !second_valid && !third_valid;

  // starts go first while a decoder is free, round robin after the last pick
  always_comb begin
    logic [6:0] upper;
    logic [6:0] any;
    logic [6:0] ready_upper;
    logic [6:0] ready_any;
    logic [6:0] resolve_upper;
    logic [6:0] resolve_any;
    for (int q = 0; q < 64; q++) begin
      after_last[q] = 6'(q) > last_queue;
    end
    // both searches run in parallel, the start search wins while a decoder is free
    chosen_start = can_start && (|ready_head);
    ready_upper = lowest_index(ready_head & after_last);
    ready_any = lowest_index(ready_head);
    resolve_upper = lowest_index(resolvable & after_last);
    resolve_any = lowest_index(resolvable);
    upper = chosen_start ? ready_upper : resolve_upper;
    any = chosen_start ? ready_any : resolve_any;
    chosen_valid = any[6] && idle;
    chosen_queue = upper[6] ? upper[5:0] : any[5:0];
    if (chosen_start) begin
      chosen_select = upper[6] ? lowest_select(ready_head & after_last) : lowest_select(ready_head);
    end else begin
      chosen_select = upper[6] ? lowest_select(resolvable & after_last) : lowest_select(resolvable);
    end
    // a lone block that just completed is read in the pick cycle, from the slot of its push;
    // its queue had no list, so no other head is ready exactly when no listed head is
    direct_open = idle && start_open && push_valid && !push_listed && !push_class[2] && !(is_last_common(push_class) && |(count_waiting & push_select)) && !(|listed_ready);
    direct = direct_open && (|free_decoders);
    if (direct) begin
      chosen_queue = push_queue;
      chosen_select = push_select;
    end
    chosen_decoder = 3'd0;
    for (int d = NUM_DECODERS - 1; d >= 0; d--) begin
      if (free_decoders[d]) begin
        chosen_decoder = 3'(d);
      end
    end
  end

  // second stage reads the head slot
  assign first_request = direct || (pick_valid && pick_start && !pick_direct);
  assign first_slot = direct ? push_slot : pick_slot;
  assign first_listed_slot = pick_slot;
  assign first_decoder = direct ? chosen_decoder : pick_decoder;
  assign first_direct = direct;
  assign first_last = push_length <= 7'd32;

  // the head block is read here with this cycle's push forwarded, so the third stage starts from registers;
  // no pop can write now, since a pick waits for an empty pipeline
  assign push_link = push_valid && push_listed;

  // the queue arrays are read by the one-hot pick, so the picked queue needs no wide select tree
  always_comb begin
    pick_slot = '0;
    pick_tail = '0;
    pick_tail_write = 1'b0;
    pick_index = '0;
    for (int q = 0; q < 64; q++) begin
      pick_slot = pick_slot | (head_entries[7 * q +: 7] & {7{pick_select[q]}});
      pick_tail = pick_tail | (tail_entries[7 * q +: 7] & {7{pick_select[q]}});
      pick_tail_write = pick_tail_write | (push_valid & push_select[q] & pick_select[q]);
      pick_index = pick_index | (index_entries[7 * q +: 7] & {7{pick_select[q]}});
    end
    // the slot arrays likewise by the decoded slot
    pick_block_entry = '0;
    pick_next_entry = '0;
    for (int n = 0; n < 128; n++) begin
      slot_select[n] = pick_slot == 7'(n);
    end
    for (int n = 0; n < 128; n++) begin
      pick_block_entry = pick_block_entry | (block_entries[10 * n +: 10] & {10{slot_select[n]}});
      pick_next_entry = pick_next_entry | (next_entries[7 * n +: 7] & {7{slot_select[n]}});
    end
    pick_block = push_valid && push_slot == pick_slot ? {push_length, push_class} : pick_block_entry;
    pick_follow = push_link && push_tail == pick_slot ? push_slot : pick_next_entry;
    pick_last = (pick_tail_write ? push_slot : pick_tail) == pick_slot;
  end

  // third stage pops, resolves or starts
  always_comb begin
    follow = second_follow;
    {length, head_block_class} = second_block;
    last_entry = second_last;
    index = second_index;
    eht = head_block_class == CLASS_WAIT_EHT;
    wanted = index < head_blocks;
    if (head_odd && index == head_blocks - 7'd1) begin
      needed = eht ? 7'd32 : 7'd31;
    end else begin
      needed = eht ? 7'd54 : 7'd52;
    end
    keep = wanted && length >= needed;
    pop = second_valid && (second_start || !keep);
    convert = second_valid && !second_start && keep;
    same_queue_push = push_valid && push_queue == second_queue;
  end

  assign head_queue = pick_queue;
  assign head_select = pick_select;
  assign head_free = second_valid && !second_start && !keep;
  assign head_free_slot = second_slot;

  assign request_valid = second_valid && second_start && is_last_common(head_block_class);
  assign request_queue = second_queue;
  assign request_minus_one = head_block_class == CLASS_LAST_MINUS_ONE;
  assign request_slot = second_slot;

  assign start_valid = second_valid && second_start;
  assign start_decoder = second_decoder;
  assign start_slot = second_slot;
  // a converted block keeps its waiting class and candidate length in the slot list, and starts with the needed length
  assign start_length = head_block_class[2] ? needed : length;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      unfinished <= 1'b0;
      reserved <= '0;
      inflight <= 1'b0;
      start_pulse <= '0;
      last_queue <= 6'd63;
    end else begin
      pick_valid <= chosen_valid;
      second_valid <= pick_valid;
      unfinished <= head_free && wanted;
      third_valid <= pop && (!last_entry || same_queue_push);
      start_pulse <= '0;
      if (start_valid) begin
        start_pulse[second_decoder] <= 1'b1;
      end
      reserved <= reserved & ~start_pulse;
      if (chosen_valid) begin
        last_queue <= chosen_queue;
        if (chosen_start) begin
          reserved[chosen_decoder] <= 1'b1;
          inflight <= 1'b1;
        end
      end
      if (dsp_valid) begin
        inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      pick_queue <= chosen_queue;
      pick_select <= chosen_select;
      pick_start <= chosen_start;
      pick_decoder <= chosen_decoder;
      pick_direct <= direct;
    end
    if (pick_valid) begin
      second_queue <= pick_queue;
      second_slot <= pick_slot;
      second_block <= pick_block;
      second_follow <= pick_follow;
      second_last <= pick_last;
      second_index <= pick_index;
      second_start <= pick_start;
      second_decoder <= pick_decoder;
    end
    if (start_valid) begin
      start_length_r <= start_length;
    end
    third_queue <= second_queue;
    third_head <= pop_head;
  end

  // list updates
  assign pop_head = same_queue_push && last_entry ? push_slot : follow;
  assign next_index = is_common(head_block_class) ? 7'd0 : index + 7'd1;

  always_comb begin
    push_tail = '0;
    for (int q = 0; q < 64; q++) begin
      push_tail = push_tail | (tail_entries[7 * q +: 7] & {7{push_select[q]}});
    end
  end

  assign third_class = block_entries[10 * third_head +: 3];

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      pop_write[q] = !rst && pop && second_queue == 6'(q);
      push_write[q] = !rst && push_valid && !push_listed && !(pop && same_queue_push) && push_select[q];
      tail_write[q] = !rst && push_valid && push_select[q];
      index_write[q] = pop_write[q] && (is_common(head_block_class) || !index[6]);
    end
    for (int n = 0; n < 128; n++) begin
      link_write[n] = !rst && push_tail == 7'(n) && (pop && same_queue_push ? !last_entry : push_valid && push_listed);
      block_write[n] = push_valid && push_slot == 7'(n);
    end
  end

  sigx_softbuf_array #(
    .WIDTH (7),
    .DEPTH (64)
  ) head (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (pop_write),
    .data_a  (pop_head),
    .write_b (push_write),
    .data_b  (push_slot),
    .entries (head_entries)
  );

  sigx_softbuf_array #(
    .WIDTH (7),
    .DEPTH (64)
  ) tail (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (tail_write),
    .data_a  (push_slot),
    .write_b ('0),
    .data_b  ('0),
    .entries (tail_entries)
  );

  sigx_softbuf_array #(
    .WIDTH (7),
    .DEPTH (64)
  ) head_index (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (index_write),
    .data_a  (next_index),
    .write_b ('0),
    .data_b  ('0),
    .entries (index_entries)
  );

  sigx_softbuf_array #(
    .WIDTH (7),
    .DEPTH (128)
  ) next_slot (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (link_write),
    .data_a  (push_slot),
    .write_b ('0),
    .data_b  ('0),
    .entries (next_entries)
  );

  sigx_softbuf_array #(
    .WIDTH (10),
    .DEPTH (128)
  ) blocks (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (block_write),
    .data_a  ({push_length, push_class}),
    .write_b ('0),
    .data_b  ('0),
    .entries (block_entries)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      listed <= '0;
    end else begin
      if (pop && same_queue_push) begin
        if (last_entry) begin
          head_class[second_queue] <= push_class;
        end
      end else begin
        if (pop && last_entry) begin
          listed[second_queue] <= 1'b0;
        end
        if (push_valid && !listed[push_queue]) begin
          head_class[push_queue] <= push_class;
          listed[push_queue] <= 1'b1;
        end
      end
      if (convert) begin
        head_class[second_queue] <= CLASS_USER;
      end
      // class of the new head, one stage after the pop
      if (third_valid && listed[third_queue]) begin
        head_class[third_queue] <= third_class;
      end
    end
  end

  assign dec_start = start_pulse;
  assign dec_len = start_length_r;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      start_only_when_ready: assert ((dec_start & ~dec_ready) == '0);
      pick_has_list: assert (!pick_valid || listed[pick_queue]);
    end
  end
`endif

endmodule
