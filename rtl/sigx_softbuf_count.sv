module sigx_softbuf_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        uc_valid,
  input  logic [5:0]  uc_queue,
  input  logic        uc_invalid,
  input  logic [6:0]  uc_count,
  input  logic        request_valid,
  input  logic [5:0]  request_queue,
  input  logic        request_minus_one,
  input  logic [6:0]  request_slot,
  input  logic        common_pushed,
  input  logic [5:0]  common_queue,
  input  logic [6:0]  common_slot,
  input  logic        ppdu_started,
  input  logic [5:0]  ppdu_queue,
  input  logic        touch_taken,
  input  logic [5:0]  touch_queue,
  output logic [63:0] count_valid,
  output logic [63:0] count_waiting,
  output logic [63:0] touch_pending,
  input  logic [5:0]  header_queue,
  input  logic [5:0]  header_next_queue,
  input  logic [63:0] header_next_select,
  input  logic        header_load,
  input  logic        stage_load,
  output logic        header_known,
  output logic [6:0]  header_blocks,
  output logic        header_odd,
  input  logic [5:0]  fill_queue,
  input  logic [5:0]  fill_next_queue,
  input  logic        fill_load,
  output logic        fill_known,
  output logic [6:0]  fill_blocks,
  output logic        fill_odd,
  input  logic [5:0]  head_queue,
  input  logic [63:0] head_select,
  output logic [6:0]  head_blocks,
  output logic        head_odd
);

  logic        arrival_valid;
  logic [5:0]  arrival_queue;
  logic        arrival_invalid;
  logic [6:0]  arrival_count;
  logic [6:0]  users;
  logic        arrival_taken;

  logic [63:0] fill_requested;
  logic [63:0] fill_common_valid;
  logic [63:0] minus_one;

  logic [63:0] valid_next;
  logic [63:0] waiting_next;
  logic [63:0] requested_next;
  logic [63:0] common_valid_next;
  logic [63:0] pending_next;
  logic [63:0] known_early;

  logic [63:0]  arrival_write;
  logic [63:0]  request_write;
  logic [63:0]  common_write;
  logic [511:0] user_entries;
  logic [447:0] slot_entries;
  logic [63:0]  minus_one_entries;
  logic [7:0]   arrival_value;
  logic [7:0]   header_next_entry;
  logic [6:0]   stage_blocks;
  logic         stage_odd;
  logic [6:0]   request_common_slot;
  logic [63:0]  arrival_select;
  logic [63:0]  request_select;
  logic [63:0]  header_select;
  logic [63:0]  fill_next_select;
  logic [63:0]  fill_select;
  logic [7:0]   head_entry;

  // count return register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= uc_valid;
    end
    arrival_queue <= uc_queue;
    for (int q = 0; q < 64; q++) begin
      arrival_select[q] <= uc_queue == 6'(q);
    end
    arrival_invalid <= uc_invalid;
    arrival_count <= uc_count;
  end

  // queue decodes, so that the per-queue reads are and-or trees; the arrival's is registered,
  // since whether a count is taken fans out to every count state
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      request_select[q] = request_queue == 6'(q);
      header_select[q] = header_queue == 6'(q);
      fill_next_select[q] = fill_next_queue == 6'(q);
      fill_select[q] = fill_queue == 6'(q);
    end
  end

  // user fields left for the user blocks
  always_comb begin
    users = arrival_invalid ? 7'd0 : arrival_count;
    if (|(minus_one & arrival_select) && users != 7'd0) begin
      users = users - 7'd1;
    end
  end

  // a count with none outstanding is ignored
  assign arrival_taken = arrival_valid && |(count_waiting & arrival_select);

  // next state, which the registered reads below also take
  always_comb begin
    valid_next = count_valid;
    waiting_next = count_waiting;
    requested_next = fill_requested;
    common_valid_next = fill_common_valid;
    pending_next = touch_pending;
    if (touch_taken) begin
      pending_next[touch_queue] = 1'b0;
    end
    if (arrival_taken) begin
      waiting_next[arrival_queue] = 1'b0;
      valid_next[arrival_queue] = 1'b1;
      if (|(fill_requested & arrival_select)) begin
        pending_next[arrival_queue] = 1'b1;
      end
    end
    if (request_valid) begin
      waiting_next[request_queue] = 1'b1;
      valid_next[request_queue] = 1'b0;
      if (|(fill_common_valid & request_select) && request_common_slot == request_slot) begin
        requested_next[request_queue] = 1'b1;
        common_valid_next[request_queue] = 1'b0;
      end
    end
    if (common_pushed) begin
      common_valid_next[common_queue] = 1'b1;
    end
    known_early = requested_next & valid_next;
    if (ppdu_started) begin
      common_valid_next[ppdu_queue] = 1'b0;
      requested_next[ppdu_queue] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= '0;
      count_waiting <= '0;
      fill_requested <= '0;
      fill_common_valid <= '0;
      touch_pending <= '0;
    end else begin
      count_valid <= valid_next;
      count_waiting <= waiting_next;
      fill_requested <= requested_next;
      fill_common_valid <= common_valid_next;
      touch_pending <= pending_next;
    end
  end

  // per-queue arrays
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      arrival_write[q] = arrival_taken && arrival_queue == 6'(q);
      request_write[q] = request_valid && request_queue == 6'(q);
      common_write[q] = common_pushed && common_queue == 6'(q);
    end
  end

  assign arrival_value = {7'((8'(users) + 8'd1) >> 1), users[0]};

  sigx_softbuf_array #(
    .WIDTH (8),
    .DEPTH (64)
  ) user_blocks (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (arrival_write),
    .data_a  (arrival_value),
    .write_b ('0),
    .data_b  ('0),
    .entries (user_entries)
  );

  sigx_softbuf_array #(
    .WIDTH (1),
    .DEPTH (64)
  ) minus_one_flags (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (request_write),
    .data_a  (request_minus_one),
    .write_b ('0),
    .data_b  ('0),
    .entries (minus_one_entries)
  );

  sigx_softbuf_array #(
    .WIDTH (7),
    .DEPTH (64)
  ) common_slots (
    .clk     (clk),
    .scan_en (scan_en),
    .write_a (common_write),
    .data_a  (common_slot),
    .write_b ('0),
    .data_b  ('0),
    .entries (slot_entries)
  );

  assign minus_one = minus_one_entries;

  always_comb begin
    request_common_slot = '0;
    head_entry = '0;
    for (int q = 0; q < 64; q++) begin
      request_common_slot = request_common_slot | (slot_entries[7 * q +: 7] & {7{request_select[q]}});
      head_entry = head_entry | (user_entries[8 * q +: 8] & {8{head_select[q]}});
    end
  end

  // read ports, registered: each is read from the next state for the queue that its stage holds next.
  // a ppdu start clears its queue's count late in the cycle, so it is applied after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      header_known <= 1'b0;
      fill_known <= 1'b0;
    end else begin
      if (header_load) begin
        header_known <= |(known_early & header_next_select) && !(ppdu_started && ppdu_queue == header_next_queue);
      end else begin
        header_known <= |(known_early & header_select) && !(ppdu_started && ppdu_queue == header_queue);
      end
      if (fill_load) begin
        fill_known <= |(known_early & fill_next_select) && !(ppdu_started && ppdu_queue == fill_next_queue);
      end else begin
        fill_known <= |(known_early & fill_select) && !(ppdu_started && ppdu_queue == fill_queue);
      end
    end
  end

  always_comb begin
    header_next_entry = '0;
    for (int q = 0; q < 64; q++) begin
      header_next_entry = header_next_entry | (user_entries[8 * q +: 8] & {8{header_next_select[q]}});
    end
  end

  // the header count is read as the symbol enters, and a waiting symbol follows the arrivals
  always_ff @(posedge clk) begin
    if (header_load) begin
      if (arrival_taken && arrival_queue == header_next_queue) begin
        {header_blocks, header_odd} <= arrival_value;
      end else begin
        {header_blocks, header_odd} <= header_next_entry;
      end
    end else if (arrival_taken && arrival_queue == header_queue) begin
      {header_blocks, header_odd} <= arrival_value;
    end
  end

  // the header stage keeps its symbol's count, so the assembler takes it without a read of its own
  always_ff @(posedge clk) begin
    if (stage_load) begin
      if (arrival_taken && arrival_queue == header_queue) begin
        {stage_blocks, stage_odd} <= arrival_value;
      end else begin
        {stage_blocks, stage_odd} <= {header_blocks, header_odd};
      end
    end else if (arrival_taken && arrival_queue == fill_next_queue) begin
      {stage_blocks, stage_odd} <= arrival_value;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      if (arrival_taken && arrival_queue == fill_next_queue) begin
        {fill_blocks, fill_odd} <= arrival_value;
      end else begin
        {fill_blocks, fill_odd} <= {stage_blocks, stage_odd};
      end
    end else if (arrival_taken && arrival_queue == fill_queue) begin
      {fill_blocks, fill_odd} <= arrival_value;
    end
  end

  // the head count is read a cycle ahead of its use, with the arrival forwarded
  always_ff @(posedge clk) begin
    if (arrival_taken && arrival_queue == head_queue) begin
      {head_blocks, head_odd} <= arrival_value;
    end else begin
      {head_blocks, head_odd} <= head_entry;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_request_while_waiting: assert (!request_valid || !count_waiting[request_queue]);
    end
  end
`endif

endmodule
