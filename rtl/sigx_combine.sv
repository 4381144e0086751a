module sigx_combine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ib_valid,
  output logic        ib_ready,
  input  logic [1:0]  ib_kind,
  input  logic [63:0] ib_data,
  input  logic [4:0]  ib_beat,
  output logic        cb_valid,
  input  logic        cb_ready,
  output logic [63:0] cb_hdr,
  output logic [95:0] cb_steps,
  output logic [3:0]  cb_count,
  output logic        cb_first,
  output logic        cb_last,
  output logic        ev_copy_drop
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;
  localparam logic [2:0] WIDE = 3'd4;
  localparam logic [1:0] RATE_HALF = 2'd0;
  localparam logic [1:0] RATE_TWO_THIRDS = 2'd1;
  localparam logic [1:0] RATE_THREE_QUARTERS = 2'd2;
  localparam logic [2:0] PATTERN_HALF = 3'd0;
  localparam logic [2:0] PATTERN_TWO_THIRDS = 3'd1;
  localparam logic [2:0] PATTERN_THREE_QUARTERS = 3'd5;

  // the identity leaves out the last-copy bit and the reserved bits
  localparam logic [63:0] IDENTITY = ~64'h0000_0000_F800_1000;
  localparam int LAST_COPY = 12;

  typedef struct packed {
    logic [2:0] geometry;
    logic       dual;
    logic       swap;
    logic [1:0] rate;
    logic [4:0] last_beat;
    logic [7:0] steps;
  } shape_t;

  function automatic shape_t shape_of(input logic [63:0] header_bits);
    shape_t     result;
    logic       eht;
    logic [3:0] mcs;
    eht = header_bits[3];
    mcs = header_bits[22:19];
    result.dual = header_bits[23] || (eht && (mcs == 4'd15));
    result.swap = (mcs == 4'd3) || (mcs == 4'd4);
    if (!eht && ((mcs == 4'd2) || (mcs == 4'd4)))
      result.rate = RATE_THREE_QUARTERS;
    else if (!eht && (mcs == 4'd5))
      result.rate = RATE_TWO_THIRDS;
    else
      result.rate = RATE_HALF;
    case (mcs)
      4'd0, 4'd15: begin
        result.geometry = result.dual ? 3'd3 : 3'd2;
        result.last_beat = 5'd3;
        result.steps = result.dual ? 8'd13 : 8'd26;
      end
      4'd1, 4'd2: begin
        result.geometry = result.dual ? 3'd2 : 3'd1;
        result.last_beat = 5'd6;
        if (result.dual)
          result.steps = 8'd26;
        else
          result.steps = (result.rate == RATE_HALF) ? 8'd52 : 8'd78;
      end
      4'd3, 4'd4: begin
        result.geometry = result.dual ? 3'd1 : 3'd0;
        result.last_beat = 5'd12;
        if (result.dual)
          result.steps = (result.rate == RATE_HALF) ? 8'd52 : 8'd78;
        else
          result.steps = (result.rate == RATE_HALF) ? 8'd104 : 8'd156;
      end
      default: begin
        result.geometry = WIDE;
        result.last_beat = 5'd19;
        result.steps = 8'd208;
      end
    endcase
    return result;
  endfunction

  // last column cycle of a beat
  function automatic logic [2:0] last_column_of(input shape_t shape, input logic [4:0] beat_number);
    if (beat_number == shape.last_beat)
      return shape.dual ? 3'd1 : 3'd0;
    if (shape.geometry == WIDE)
      return 3'd0;
    return 3'((4'd1 << shape.geometry) - 4'd1);
  endfunction

  function automatic logic gives_column(input shape_t shape, input logic [4:0] beat_number);
    if (shape.geometry != WIDE)
      return 1'b1;
    return (beat_number % 5'd3) != 5'd0;
  endfunction

  logic        header_clk;
  logic        column_clk;
  logic        chunk_clk;
  logic        output_header_clk;
  logic [63:0] header;
  shape_t      shape;
  logic [4:0]  column_index;
  logic        column_upper;
  logic        packet_open;
  logic        sum_open;
  logic        first_copy;
  logic [4:0]  beat;
  logic [2:0]  beat_column;

  logic        header_item;
  logic        payload_item;
  logic        drop_item;
  logic        take;
  logic        same;
  logic        final_column;
  logic        close;

  logic        column_needed;
  logic [95:0] column_formed;
  logic [23:0] column_rows_formed;
  logic        column_step;
  logic        column_valid;
  logic [95:0] column_data;
  logic [23:0] column_rows;
  logic        column_first;
  logic        column_combine;
  logic        column_insert;

  logic        read_active;
  logic [1:0]  read_delay;
  logic        read_first;
  logic [7:0]  read_remaining;
  logic [2:0]  read_pattern;
  logic [2:0]  read_pattern_next;
  logic [2:0]  read_pattern_next_chunk;
  logic        read_last;
  logic        chunk_load;
  logic        reading;
  logic        ring_shift;
  logic        window_load;
  logic        pair_last;
  logic        shift_armed;
  logic [7:0]  read_remaining_next;
  logic [2:0]  read_pattern_start;
  logic [191:0] window;
  logic [95:0] chunk_steps;

  logic        packet_open_next;
  logic [4:0]  beat_next;
  logic [2:0]  beat_column_next;
  shape_t      shape_next;
  logic        column_valid_next;
  logic        read_active_next;
  logic [1:0]  read_delay_next;
  logic        read_first_next;
  logic        column_sure_next;
  logic        ready_next;

  // input items
  assign header_item = ib_valid && (ib_kind == KIND_HEADER);
  assign payload_item = ib_valid && (ib_kind[0] ^ ib_kind[1]);
  assign drop_item = ib_valid && (ib_kind == KIND_DROP);
  assign take = ib_valid && ib_ready;
  assign same = sum_open && (((ib_data ^ header) & IDENTITY) == '0);
  assign final_column = (beat_column == last_column_of(shape, beat));
  assign close = take && (ib_kind == KIND_LAST) && header[LAST_COPY];

  // column former and its register
  sigx_combine_column u_column (
    .clk       (clk),
    .scan_en   (scan_en),
    .take      (take && payload_item),
    .beat_data (ib_data),
    .beat      (beat),
    .beat_column       (beat_column),
    .geometry  (shape.geometry),
    .swap      (shape.swap),
    .upper     (column_upper),
    .parity    (column_index[0] ^ column_upper),
    .needed    (column_needed),
    .column    (column_formed),
    .rows      (column_rows_formed)
  );

  assign column_insert = column_valid && !reading;
  assign column_step = payload_item && packet_open && column_needed
                     && (!column_valid || column_insert) && (!final_column || ib_ready);

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else if (column_step)
      column_valid <= 1'b1;
    else if (column_insert)
      column_valid <= 1'b0;
  end

  sigx_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_step),
    .test_enable (scan_en),
    .gclk        (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= column_formed;
    column_rows <= column_rows_formed;
    column_first <= first_copy;
    column_combine <= column_upper && (column_index != 5'd13) && header[LAST_COPY];
  end

  // copy sums
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      sum_open <= 1'b0;
      first_copy <= 1'b0;
      beat <= '0;
      beat_column <= '0;
      ev_copy_drop <= 1'b0;
    end else begin
      ev_copy_drop <= 1'b0;
      if (take && header_item) begin
        packet_open <= 1'b1;
        sum_open <= same;
        first_copy <= !same;
        beat <= '0;
        beat_column <= '0;
        ev_copy_drop <= sum_open && !same;
      end else if (take && drop_item) begin
        packet_open <= 1'b0;
        sum_open <= 1'b0;
        ev_copy_drop <= sum_open;
      end else if (take && payload_item) begin
        beat <= beat + 1'b1;
        beat_column <= '0;
        if (ib_kind == KIND_LAST) begin
          packet_open <= 1'b0;
          sum_open <= !header[LAST_COPY];
        end
      end else if (column_step) begin
        beat_column <= beat_column + 1'b1;
      end
    end
  end

  sigx_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take && header_item),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= ib_data;
    shape <= shape_of(ib_data);
  end

  // column number within the copy, and the dual carrier half it falls in
  always_ff @(posedge clk) begin
    if (take && header_item) begin
      column_index <= '0;
      column_upper <= 1'b0;
    end else if (column_step) begin
      column_index <= column_index + 1'b1;
      column_upper <= shape.dual && (column_index >= 5'd12);
    end
  end

  // ring of copy sums and the read-out window
  sigx_combine_ring u_ring (
    .clk           (clk),
    .scan_en       (scan_en),
    .insert        (column_insert),
    .column        (column_data),
    .rows          (column_rows),
    .first         (column_first),
    .pair_previous (column_combine),
    .pair_last     (pair_last),
    .load          (window_load),
    .shift         (ring_shift),
    .window        (window)
  );

  sigx_combine_select u_select (
    .window  (window),
    .pattern (read_pattern),
    .steps   (chunk_steps)
  );

  // read-out
  assign read_last = (read_remaining <= 8'd8);
  assign chunk_load = reading && (!cb_valid || cb_ready);

  always_comb begin
    case (read_pattern)
      3'd1:    read_pattern_next = 3'd2;
      3'd2:    read_pattern_next = 3'd3;
      3'd3:    read_pattern_next = 3'd4;
      3'd4:    read_pattern_next = 3'd1;
      3'd5:    read_pattern_next = 3'd6;
      3'd6:    read_pattern_next = 3'd7;
      3'd7:    read_pattern_next = 3'd5;
      default: read_pattern_next = 3'd0;
    endcase
  end

  // the ring controls drive every cell, so they come from flops and cb_ready
  // passes one gate only
  assign ring_shift = shift_armed && (!cb_valid || cb_ready);

  // the window loads as reading starts
  assign window_load = read_active && (read_delay == 2'd1);

  // the window moves on by 16 coded bits once a chunk has used up its start

  always_comb begin
    case (shape.rate)
      RATE_HALF:       read_pattern_start = PATTERN_HALF;
      RATE_TWO_THIRDS: read_pattern_start = PATTERN_TWO_THIRDS;
      default:         read_pattern_start = PATTERN_THREE_QUARTERS;
    endcase
    if (close)
      read_remaining_next = shape.steps;
    else if (chunk_load)
      read_remaining_next = read_remaining - 8'd8;
    else
      read_remaining_next = read_remaining;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      pair_last <= 1'b0;
      shift_armed <= 1'b0;
    end else begin
      reading <= read_active_next && (read_delay_next == '0);
      pair_last <= read_active && (read_delay == 2'd2) && shape.dual;
      shift_armed <= read_active_next && (read_delay_next == '0) && (read_remaining_next > 8'd8)
                   && (read_pattern_next_chunk != PATTERN_TWO_THIRDS)
                   && (read_pattern_next_chunk != PATTERN_THREE_QUARTERS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_delay <= '0;
      read_first <= 1'b0;
    end else if (close) begin
      read_active <= 1'b1;
      read_delay <= 2'd2;
      read_first <= 1'b1;
    end else begin
      if (read_delay != '0)
        read_delay <= read_delay - 1'b1;
      if (chunk_load) begin
        read_first <= 1'b0;
        if (read_last)
          read_active <= 1'b0;
      end
    end
  end

  assign read_pattern_next_chunk = close ? read_pattern_start : (chunk_load ? read_pattern_next : read_pattern);

  always_ff @(posedge clk) begin
    read_remaining <= read_remaining_next;
    read_pattern <= read_pattern_next_chunk;
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      cb_valid <= 1'b0;
    else if (chunk_load)
      cb_valid <= 1'b1;
    else if (cb_ready)
      cb_valid <= 1'b0;
  end

  sigx_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_load),
    .test_enable (scan_en),
    .gclk        (chunk_clk)
  );

  sigx_clock_gate u_output_header_gate (
    .clk         (clk),
    .enable      (chunk_load && read_first),
    .test_enable (scan_en),
    .gclk        (output_header_clk)
  );

  always_ff @(posedge chunk_clk) begin
    cb_steps <= chunk_steps;
    cb_count <= read_last ? read_remaining[3:0] : 4'd8;
    cb_first <= read_first;
    cb_last <= read_last;
  end

  always_ff @(posedge output_header_clk)
    cb_hdr <= header;

  // ib_ready is a register, so it is set for the item of the next cycle. A beat
  // is taken in its last column cycle, and only when that column surely finds
  // the column register free.
  assign packet_open_next = (take && header_item) || (packet_open && !(take && (drop_item || (ib_kind == KIND_LAST))));
  assign shape_next = (take && header_item) ? shape_of(ib_data) : shape;

  always_comb begin
    if (take && header_item)
      beat_next = '0;
    else if (take && payload_item)
      beat_next = beat + 1'b1;
    else
      beat_next = beat;
    if (take)
      beat_column_next = '0;
    else if (column_step)
      beat_column_next = beat_column + 1'b1;
    else
      beat_column_next = beat_column;
  end

  assign column_valid_next = column_step || (column_valid && !column_insert);
  assign read_active_next = close || (read_active && !(chunk_load && read_last));
  assign read_delay_next = close ? 2'd2 : ((read_delay != '0) ? read_delay - 1'b1 : '0);
  assign read_first_next = close || (read_first && !chunk_load);
  assign column_sure_next = !column_valid_next || !(read_active_next && (read_delay_next == '0));

  always_comb begin
    if (!packet_open_next)
      ready_next = !(read_active_next && read_first_next);
    else if (drop_item && !take)
      ready_next = 1'b1;
    else
      ready_next = (beat_column_next == last_column_of(shape_next, beat_next))
                 && (column_sure_next || !gives_column(shape_next, beat_next));
  end

  always_ff @(posedge clk) begin
    if (rst)
      ib_ready <= 1'b0;
    else
      ib_ready <= ready_next;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst && payload_item) begin
      assert (packet_open);
      assert (ib_beat == beat);
    end
    if (!rst && take && payload_item) begin
      assert (final_column);
      assert (!column_needed || column_step);
    end
    if (!rst && take && header_item)
      assert (!packet_open);
    if (!rst && close)
      assert (!read_active);
    if (!rst && column_insert)
      assert (!window_load && !ring_shift);
    if (!rst && pair_last)
      assert (window_load);
  end

endmodule
