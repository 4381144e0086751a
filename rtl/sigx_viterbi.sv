module sigx_viterbi (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         ready,
  input  logic         start,
  input  logic [6:0]   len,
  input  logic [383:0] row_bus,
  input  logic         row_load,
  output logic         row_req,
  output logic         out_valid,
  output logic [63:0]  out_bits,
  input  logic         out_ack
);

  logic              core_enable;
  logic              gated_clk;
  logic              row_clk;
  logic              metric_clk;
  logic              out_clk;
  logic              out_enable;
  logic              take;
  logic              feed_busy;
  logic              feed_busy_next;
  logic              feed_has_row;
  logic              feed_has_row_next;
  logic [5:0]        feed_step;
  logic [5:0]        feed_step_next;
  logic [6:0]        feed_len;
  logic [6:0]        feed_len_next;
  logic              feed_half;
  logic              feed_half_next;
  logic              start_half;
  logic              start_half_next;
  logic              stepping;
  logic              feed_last;
  logic              row_end;
  logic              feed_free_next;
  logic              ready_next;
  logic              ready_reg;
  logic [31:0][11:0] row;
  logic              row_enable;
  logic [11:0]       lane_pair;
  logic [7:0]        soft_a;
  logic [7:0]        soft_b;
  logic [2:0][7:0]   branch;
  logic [3:1][7:0]   gap;
  logic              branch_valid;
  logic              branch_first;
  logic              branch_forced;
  logic              branch_last;
  logic [6:0]        branch_address;
  logic [63:0]       decisions;
  logic              decision_valid;
  logic              decision_last;
  logic [6:0]        decision_address;
  logic              block_filled;
  logic [1:0]        held;
  logic [1:0]        held_next;
  logic [1:0]        waiting;
  logic [6:0]        half_len [2];
  logic              trace_half;
  logic              trace_ready;
  logic              trace_go;
  logic              trace_busy;
  logic              trace_read_enable;
  logic [6:0]        trace_read_address;
  logic [63:0]       trace_read_data;
  logic              half_release;
  logic [1:0]        release_mask;
  logic [1:0]        take_mask;

  // clocks
  sigx_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  sigx_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  sigx_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (branch_valid),
    .test_enable (scan_en),
    .gclk        (metric_clk)
  );

  // out_enable is high only in cycles that also enable the core clock
  sigx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  assign core_enable = rst | start | row_load | out_ack | stepping | row_req | branch_valid | decision_valid | trace_busy | (waiting[trace_half] & ~out_valid);

  // block intake
  assign take = start & ready_reg;
  assign stepping = feed_busy & feed_has_row;
  assign feed_last = ({1'b0, feed_step} == feed_len - 7'd1);
  assign row_end = (feed_step[4:0] == 5'd31);

  always_comb begin
    feed_busy_next = feed_busy;
    feed_has_row_next = feed_has_row;
    feed_step_next = feed_step;
    feed_len_next = feed_len;
    feed_half_next = feed_half;
    start_half_next = start_half;
    if (stepping) begin
      feed_step_next = feed_step + 6'd1;
      if (feed_last)
        feed_busy_next = 1'b0;
      else if (row_end)
        feed_has_row_next = 1'b0;
    end
    if (take) begin
      feed_busy_next = 1'b1;
      feed_has_row_next = 1'b0;
      feed_step_next = 6'd0;
      feed_len_next = len;
      feed_half_next = start_half;
      start_half_next = ~start_half;
    end
    if (row_load)
      feed_has_row_next = 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feed_busy <= 1'b0;
      feed_has_row <= 1'b0;
      start_half <= 1'b0;
      row_req <= 1'b0;
    end else begin
      feed_busy <= feed_busy_next;
      feed_has_row <= feed_has_row_next;
      start_half <= start_half_next;
      row_req <= stepping & row_end & ~feed_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    feed_step <= feed_step_next;
    feed_len <= feed_len_next;
    feed_half <= feed_half_next;
  end

  always_ff @(posedge gated_clk) begin
    if (take)
      half_len[start_half] <= len;
  end

  // row register, shifted down one lane pair per step, so the coming step is always in
  // pair 0. the top pair loads the bus at every edge of the row clock. a value it takes
  // while shifting would reach pair 0 only after step 31, so it is never used.
  assign row_enable = row_load | stepping;

  always_ff @(posedge row_clk) begin
    row[31] <= row_bus[383:372];
    for (int l = 0; l < 31; l++)
      row[l] <= row_load ? row_bus[12*l +: 12] : row[l+1];
  end

  assign lane_pair = row[0];

  // branch metrics
  assign soft_a = {{2{lane_pair[5]}}, lane_pair[5:0]};
  assign soft_b = {{2{lane_pair[11]}}, lane_pair[11:6]};

  // the four metrics +-A +-B of a step share one parity, and what every state gains in a
  // step leaves every decision as it was. each metric is therefore taken less that of
  // code 3 and halved, which leaves the metric of code 3 at zero and path metrics of
  // 10 bits. gap c is metric c less metric 3 - c, and gap 0 equals metric 0.
  always_ff @(posedge gated_clk) begin
    branch[2] <= -soft_b;
    branch[1] <= -soft_a;
    branch[0] <= -soft_a - soft_b;
    gap[3] <= soft_a + soft_b;
    gap[2] <= soft_a - soft_b;
    gap[1] <= soft_b - soft_a;
    branch_first <= (feed_step == 6'd0);
    branch_forced <= (feed_step < 6'd6);
    branch_last <= feed_last;
    branch_address <= {feed_half, feed_step};
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      branch_valid <= 1'b0;
    else
      branch_valid <= stepping;
  end

  // add-compare-select
  sigx_viterbi_acs u_acs (
    .clk        (metric_clk),
    .branch     (branch),
    .gap        (gap),
    .first_step (branch_first),
    .forced     (branch_forced),
    .decisions  (decisions)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      decision_valid <= 1'b0;
    else
      decision_valid <= branch_valid;
  end

  always_ff @(posedge gated_clk) begin
    decision_last <= branch_last;
    decision_address <= branch_address;
  end

  // decision memory
  sigx_rf_128x64 u_decisions (
    .wclk  (gated_clk),
    .wen   (decision_valid),
    .waddr (decision_address),
    .wdata (decisions),
    .rclk  (gated_clk),
    .ren   (trace_read_enable),
    .raddr (trace_read_address),
    .rdata (trace_read_data)
  );

  // traceback order
  assign block_filled = decision_valid & decision_last;
  assign trace_ready = waiting[trace_half] | (block_filled & (decision_address[6] == trace_half));
  assign trace_go = trace_ready & ~trace_busy & (~out_valid | out_ack);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      waiting <= 2'b00;
      trace_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (trace_go && trace_half == 1'(h))
          waiting[h] <= 1'b0;
        else if (block_filled && decision_address[6] == 1'(h))
          waiting[h] <= 1'b1;
      end
      if (trace_go)
        trace_half <= ~trace_half;
    end
  end

  sigx_viterbi_traceback u_traceback (
    .clk          (gated_clk),
    .rst          (rst),
    .out_clk      (out_clk),
    .out_enable   (out_enable),
    .go           (trace_go),
    .go_half      (trace_half),
    .go_len       (half_len[trace_half]),
    .read_enable  (trace_read_enable),
    .read_address (trace_read_address),
    .read_data    (trace_read_data),
    .busy         (trace_busy),
    .out_valid    (out_valid),
    .out_bits     (out_bits),
    .out_ack      (out_ack)
  );

  // a half may take a new block once its traceback presents step 4. the new block then
  // writes step t at least L - 1 + t cycles after that traceback started, and the
  // traceback reads step t at L - t, so every write of step 1 and above comes after its
  // read. step 0 is never read.
  assign half_release = trace_read_enable & (trace_read_address[5:0] == 6'd5);

  assign release_mask = {half_release & trace_read_address[6], half_release & ~trace_read_address[6]};
  assign take_mask = {take & start_half, take & ~start_half};
  assign held_next = (held & ~release_mask) | take_mask;

  always_ff @(posedge gated_clk) begin
    if (rst)
      held <= 2'b00;
    else
      held <= held_next;
  end

  // ready, high from the first cycle after reset
  assign feed_free_next = ~feed_busy_next | (feed_has_row_next & ({1'b0, feed_step_next} == feed_len_next - 7'd1));
  assign ready_next = feed_free_next & ~held_next[start_half_next];

  always_ff @(posedge gated_clk) begin
    if (rst)
      ready_reg <= 1'b1;
    else
      ready_reg <= ready_next;
  end

  // the copy for the dispatch runs on the free clock, so that it can be placed beside the
  // dispatch; with the gate off nothing moves and ready_next equals ready_reg, so both agree
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b1;
    else
      ready <= ready_next;
  end

`ifndef SYNTHESIS
  // decision entries written and not yet read back
  logic [127:0] unread;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      if (trace_read_enable)
        unread[trace_read_address] <= 1'b0;
      if (decision_valid && decision_address[5:0] != 6'd0)
        unread[decision_address] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      if (decision_valid)
        entry_read_before_write: assert (!unread[decision_address]);
      if (trace_read_enable)
        entry_written_before_read: assert (unread[trace_read_address]);
      if (decision_valid && trace_read_enable)
        no_same_entry_collision: assert (decision_address != trace_read_address);
      if (start)
        start_only_when_ready: assert (ready);
      if (take)
        length_in_range: assert (len >= 7'd13 && len <= 7'd64);
      if (row_load)
        row_only_when_wanted: assert (take || (feed_busy && !feed_has_row));
    end
  end

  // both copies hold arbitrary values until the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen)
      ready_copy_agrees: assert (ready == ready_reg);
  end
`endif

endmodule
