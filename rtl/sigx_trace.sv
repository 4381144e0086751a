module sigx_trace (
  input  logic         cap_clk,
  input  logic [511:0] trace_in_data,
  input  logic [15:0]  trace_in_side,
  output logic [511:0] trace_out_data,
  output logic [15:0]  trace_out_side,
  input  logic [7:0]   trace_credit_in,
  output logic [7:0]   trace_credit_out
);

  logic [511:0] data_stage1;
  logic [15:0]  side_stage1;
  logic [511:0] data_stage2;
  logic [15:0]  side_stage2;
  logic [7:0]   credit_stage1;
  logic [7:0]   credit_stage2;

  // north to south without reset, so beats keep their latency through every reset
  always_ff @(posedge cap_clk) begin
    data_stage1 <= trace_in_data;
    side_stage1 <= trace_in_side;
  end

  always_ff @(posedge cap_clk) begin
    data_stage2 <= data_stage1;
    side_stage2 <= side_stage1;
  end

  assign trace_out_data = data_stage2;
  assign trace_out_side = side_stage2;

  // south to north
  always_ff @(posedge cap_clk) begin
    credit_stage1 <= trace_credit_in;
    credit_stage2 <= credit_stage1;
  end

  assign trace_credit_out = credit_stage2;

endmodule
