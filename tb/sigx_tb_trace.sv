module sigx_tb_trace (
  input  logic         cap_clk,
  output logic [511:0] trace_in_data,
  output logic [15:0]  trace_in_side,
  output logic [7:0]   trace_credit_in,
  input  logic [511:0] trace_out_data,
  input  logic [15:0]  trace_out_side,
  input  logic [7:0]   trace_credit_out,
  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0]  seed = 32'h1f2e3d4c;
  logic [535:0] sent_one = '0;
  logic [535:0] sent_two = '0;
  longint       edges = 0;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic [535:0] random_beat();
    logic [535:0] beat;
    for (int i = 0; i < 17; i++)
      beat[i * 32 +: 32] = next_random();
    beat[535:528] = 8'(next_random());
    return beat;
  endfunction

  // inputs are defined from time 0, so the first edge already samples a known beat
  initial begin
    errors = 0;
    {trace_in_data, trace_in_side, trace_credit_in} = random_beat();
  end

  // outputs equal the inputs sampled two edges earlier
  always @(posedge cap_clk) begin
    logic [535:0] seen;
    logic [535:0] beat;

    edges++;
    seen = {trace_out_data, trace_out_side, trace_credit_out};
    if (edges >= 3 && seen !== sent_two) begin
      errors++;
      if (errors <= 4) begin
        if (trace_out_data !== sent_two[535:24])
          $display("ERROR %0.3f ns: trace_out_data is not the input of two edges before", $realtime);
        if (trace_out_side !== sent_two[23:8])
          $display("ERROR %0.3f ns: trace_out_side %h, expected %h", $realtime, trace_out_side, sent_two[23:8]);
        if (trace_credit_out !== sent_two[7:0])
          $display("ERROR %0.3f ns: trace_credit_out %h, expected %h", $realtime, trace_credit_out, sent_two[7:0]);
      end
    end

    sent_two = sent_one;
    sent_one = {trace_in_data, trace_in_side, trace_credit_in};
    beat = random_beat();
    trace_in_data <= beat[535:24];
    trace_in_side <= beat[23:8];
    trace_credit_in <= beat[7:0];
  end
endmodule
