module sigx_softbuf_count (
  input  logic        clk,
  input  logic        rst,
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
  logic [6:0]  fill_common_slot [64];
  logic [63:0] minus_one;
  logic [6:0]  user_blocks [64];
  logic [63:0] odd_users;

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
        if (fill_common_valid[request_queue] && fill_common_slot[request_queue] == request_slot) begin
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

  always_ff @(posedge clk) begin
    if (arrival_taken) begin
      user_blocks[arrival_queue] <= 7'((8'(users) + 8'd1) >> 1);
      odd_users[arrival_queue] <= users[0];
    end
    if (request_valid) begin
      minus_one[request_queue] <= request_minus_one;
    end
    if (common_pushed) begin
      fill_common_slot[common_queue] <= common_slot;
    end
  end

  // read ports
  assign header_known = fill_requested[header_queue] && count_valid[header_queue];
  assign header_blocks = user_blocks[header_queue];
  assign header_odd = odd_users[header_queue];
  assign fill_known = fill_requested[fill_queue] && count_valid[fill_queue];
  assign fill_blocks = user_blocks[fill_queue];
  assign fill_odd = odd_users[fill_queue];
  assign head_blocks = user_blocks[head_queue];
  assign head_odd = odd_users[head_queue];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_request_while_waiting: assert (!request_valid || !count_waiting[request_queue]);
    end
  end
`endif

endmodule
