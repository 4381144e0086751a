module sigx_softbuf_dispatch #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    push_valid,
  input  logic [5:0]              push_queue,
  input  logic [6:0]              push_slot,
  input  logic [6:0]              push_length,
  input  logic [2:0]              push_class,
  input  logic [63:0]             count_valid,
  input  logic [63:0]             count_waiting,
  output logic [5:0]              head_queue,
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
  logic [6:0]  head [64];
  logic [6:0]  tail [64];
  logic [63:0] listed;
  logic [2:0]  head_class [64];
  logic [6:0]  head_index [64];

  // per slot
  logic [6:0]  next_slot [128];
  logic [6:0]  block_length [128];
  logic [2:0]  block_class [128];

  // pick
  logic [63:0]             pushed_alone;
  logic [63:0]             ready_head;
  logic [63:0]             resolvable;
  logic [63:0]             after_last;
  logic [2:0]              class_now;
  logic [NUM_DECODERS-1:0] reserved;
  logic [NUM_DECODERS-1:0] free_decoders;
  logic                    can_start;
  logic                    inflight;
  logic                    idle;
  logic [5:0]              last_queue;
  logic [5:0]              chosen_queue;
  logic                    chosen_valid;
  logic                    chosen_start;
  logic                    direct;
  logic                    pick_direct;
  logic [2:0]              chosen_decoder;

  logic        pick_valid;
  logic [5:0]  pick_queue;
  logic        pick_start;
  logic [2:0]  pick_decoder;

  logic        second_valid;
  logic [5:0]  second_queue;
  logic [6:0]  second_slot;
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
    group_bits = bits[8 * group +: 8];
    member = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (group_bits[m]) begin
        member = 3'(m);
      end
    end
    return {|group_any, group, member};
  endfunction

  function automatic logic is_last_common(input logic [2:0] value);
    return value == CLASS_LAST || value == CLASS_LAST_MINUS_ONE;
  endfunction

  function automatic logic is_common(input logic [2:0] value);
    return value == CLASS_COMMON || value == CLASS_LAST || value == CLASS_LAST_MINUS_ONE;
  endfunction

  // eligible heads; a block pushed now onto an empty list counts as its head
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      pushed_alone[q] = push_valid && push_queue == 6'(q) && !listed[q];
      class_now = listed[q] ? head_class[q] : push_class;
      ready_head[q] = (listed[q] || pushed_alone[q]) && !class_now[2] && !(is_last_common(class_now) && count_waiting[q]);
      resolvable[q] = (listed[q] || pushed_alone[q]) && class_now[2] && count_valid[q];
    end
  end

  assign free_decoders = dec_ready & ~reserved;
  assign can_start = (|free_decoders) && dsp_space && !inflight;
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
    // a lone block that just completed is read in the pick cycle, from the slot of its push
    direct = idle && can_start && push_valid && pushed_alone[push_queue] && ready_head[push_queue] && (ready_head & ~(64'd1 << push_queue)) == 64'd0;
    if (direct) begin
      chosen_queue = push_queue;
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
  assign first_slot = direct ? push_slot : head[pick_queue];
  assign first_decoder = direct ? chosen_decoder : pick_decoder;
  assign first_direct = direct;
  assign first_last = push_length <= 7'd32;

  // third stage pops, resolves or starts
  always_comb begin
    follow = next_slot[second_slot];
    length = block_length[second_slot];
    head_block_class = block_class[second_slot];
    last_entry = tail[second_queue] == second_slot;
    index = head_index[second_queue];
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

  assign head_queue = second_queue;
  assign head_free = second_valid && !second_start && !keep;
  assign head_free_slot = second_slot;

  assign request_valid = second_valid && second_start && is_last_common(head_block_class);
  assign request_queue = second_queue;
  assign request_minus_one = head_block_class == CLASS_LAST_MINUS_ONE;
  assign request_slot = second_slot;

  assign start_valid = second_valid && second_start;
  assign start_decoder = second_decoder;
  assign start_slot = second_slot;
  assign start_length = length;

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
      pick_start <= chosen_start;
      pick_decoder <= chosen_decoder;
      pick_direct <= direct;
    end
    if (pick_valid) begin
      second_queue <= pick_queue;
      second_slot <= head[pick_queue];
      second_start <= pick_start;
      second_decoder <= pick_decoder;
    end
    if (start_valid) begin
      start_length_r <= length;
    end
    third_queue <= second_queue;
  end

  // list updates
  always_ff @(posedge clk) begin
    if (rst) begin
      listed <= '0;
    end else begin
      if (pop && same_queue_push) begin
        if (last_entry) begin
          head[second_queue] <= push_slot;
          head_class[second_queue] <= push_class;
        end else begin
          head[second_queue] <= follow;
          next_slot[tail[second_queue]] <= push_slot;
        end
        tail[second_queue] <= push_slot;
      end else begin
        if (pop) begin
          head[second_queue] <= follow;
          if (last_entry) begin
            listed[second_queue] <= 1'b0;
          end
        end
        if (push_valid) begin
          if (listed[push_queue]) begin
            next_slot[tail[push_queue]] <= push_slot;
          end else begin
            head[push_queue] <= push_slot;
            head_class[push_queue] <= push_class;
            listed[push_queue] <= 1'b1;
          end
          tail[push_queue] <= push_slot;
        end
      end
      if (pop) begin
        if (is_common(head_block_class)) begin
          head_index[second_queue] <= 7'd0;
        end else if (!index[6]) begin
          head_index[second_queue] <= index + 7'd1;
        end
      end
      if (convert) begin
        head_class[second_queue] <= CLASS_USER;
      end
      // class of the new head, one stage after the pop
      if (third_valid && listed[third_queue]) begin
        head_class[third_queue] <= block_class[head[third_queue]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      block_length[push_slot] <= push_length;
      block_class[push_slot] <= push_class;
    end
    if (convert) begin
      block_length[second_slot] <= needed;
      block_class[second_slot] <= CLASS_USER;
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
