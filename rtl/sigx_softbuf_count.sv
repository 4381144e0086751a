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
  input  logic        header_load,
  output logic        header_known,
  output logic [6:0]  header_blocks,
  output logic        header_odd,
  input  logic [5:0]  fill_queue,
  output logic        fill_known,
  output logic [6:0]  fill_blocks,
  output logic        fill_odd,
  input  logic [5:0]  head_queue,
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

  logic [63:0]  arrival_write;
  logic [63:0]  request_write;
  logic [63:0]  common_write;
  logic [511:0] user_entries;
  logic [447:0] slot_entries;
  logic [63:0]  minus_one_entries;
  logic [7:0]   arrival_value;
  logic [6:0]   request_common_slot;

  // count return register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= uc_valid;
    end
    arrival_queue <= uc_queue;
    arrival_invalid <= uc_invalid;
    arrival_count <= uc_count;
  end

  // user fields left for the user blocks
  always_comb begin
    users = arrival_invalid ? 7'd0 : arrival_count;
    if (minus_one[arrival_queue] && users != 7'd0) begin
      users = users - 7'd1;
    end
  end

  // a count with none outstanding is ignored
  assign arrival_taken = arrival_valid && count_waiting[arrival_queue];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= '0;
      count_waiting <= '0;
      fill_requested <= '0;
      fill_common_valid <= '0;
      touch_pending <= '0;
    end else begin
      if (touch_taken) begin
        touch_pending[touch_queue] <= 1'b0;
      end
      if (arrival_taken) begin
        count_waiting[arrival_queue] <= 1'b0;
        count_valid[arrival_queue] <= 1'b1;
        if (fill_requested[arrival_queue]) begin
          touch_pending[arrival_queue] <= 1'b1;
        end
      end
      if (request_valid) begin
        count_waiting[request_queue] <= 1'b1;
        count_valid[request_queue] <= 1'b0;
        if (fill_common_valid[request_queue] && request_common_slot == request_slot) begin
          fill_requested[request_queue] <= 1'b1;
          fill_common_valid[request_queue] <= 1'b0;
        end
      end
      if (common_pushed) begin
        fill_common_valid[common_queue] <= 1'b1;
      end
      if (ppdu_started) begin
        fill_common_valid[ppdu_queue] <= 1'b0;
        fill_requested[ppdu_queue] <= 1'b0;
      end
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
  assign request_common_slot = slot_entries[7 * request_queue +: 7];

  // read ports
  assign header_known = fill_requested[header_queue] && count_valid[header_queue];

  // the header count is read as the symbol enters, and a waiting symbol follows the arrivals
  always_ff @(posedge clk) begin
    if (header_load) begin
      if (arrival_taken && arrival_queue == header_next_queue) begin
        {header_blocks, header_odd} <= arrival_value;
      end else begin
        {header_blocks, header_odd} <= user_entries[8 * header_next_queue +: 8];
      end
    end else if (arrival_taken && arrival_queue == header_queue) begin
      {header_blocks, header_odd} <= arrival_value;
    end
  end
  assign fill_known = fill_requested[fill_queue] && count_valid[fill_queue];
  assign {fill_blocks, fill_odd} = user_entries[8 * fill_queue +: 8];

  // the head count is read a cycle ahead of its use, with the arrival forwarded
  always_ff @(posedge clk) begin
    if (arrival_taken && arrival_queue == head_queue) begin
      {head_blocks, head_odd} <= arrival_value;
    end else begin
      {head_blocks, head_odd} <= user_entries[8 * head_queue +: 8];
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
