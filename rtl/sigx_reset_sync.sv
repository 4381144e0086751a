module sigx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // plain flops sample the raw reset, since no ASAP7 scan flop has an
  // asynchronous reset, so assertion and release both arrive two edges late
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  // scan shift bypass
  assign rst = stage2 & ~scan_mode;

endmodule
