module sigx_viterbi_acs (
  input  logic            clk,
  input  logic [2:0][7:0] branch,
  input  logic [3:1][7:0] gap,
  input  logic            first_step,
  input  logic            forced,
  output logic [63:0]     decisions
);

  logic [3:0][7:0]   code_branch;
  logic [3:0][7:0]   code_gap;
  logic [63:0][9:0]  metric;
  logic [63:0][9:0]  metric_next;
  logic [63:0]       decisions_next;
  logic [31:0][9:0]  even_metric;
  logic [31:0][9:0]  odd_metric;

  assign code_branch = {8'd0, branch};
  assign code_gap = {gap, branch[0]};

  // only state 0 is cleared for the first step. after the six forced steps every metric
  // descends from state 0, so the other 63 states need neither a clear nor a reset in
  // their loop.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      even_metric[j] = metric[2*j];
      odd_metric[j] = metric[2*j+1];
    end
    if (first_step)
      even_metric[0] = 10'd0;
  end

  // butterflies
  for (genvar j = 0; j < 32; j++) begin : g_pair
    localparam int OUT_A = ((j >> 3) ^ (j >> 2) ^ j) & 1;
    localparam int OUT_B = ((j >> 4) ^ (j >> 3) ^ (j >> 2)) & 1;
    localparam int CODE = 2 * OUT_A + OUT_B;

    sigx_viterbi_butterfly u_butterfly (
      .even_metric    (even_metric[j]),
      .odd_metric     (odd_metric[j]),
      .branch         (code_branch[CODE]),
      .branch_inverse (code_branch[3-CODE]),
      .gap            (code_gap[CODE]),
      .gap_inverse    (code_gap[3-CODE]),
      .forced         (forced),
      .low_metric     (metric_next[j]),
      .high_metric    (metric_next[j+32]),
      .low_decision   (decisions_next[j]),
      .high_decision  (decisions_next[j+32])
    );
  end

  // path metrics and decisions
  always_ff @(posedge clk) begin
    metric <= metric_next;
    decisions <= decisions_next;
  end

endmodule
