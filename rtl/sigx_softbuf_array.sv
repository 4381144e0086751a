module sigx_softbuf_array #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [DEPTH-1:0]       write_a,
  input  logic [WIDTH-1:0]       data_a,
  input  logic [DEPTH-1:0]       write_b,
  input  logic [WIDTH-1:0]       data_b,
  output logic [DEPTH*WIDTH-1:0] entries
);

  // one gated clock per entry, so the flops need no hold multiplexer; port b wins
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    wire              entry_clk;
    logic [WIDTH-1:0] value;

    sigx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_a[e] | write_b[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= write_b[e] ? data_b : data_a;

    assign entries[WIDTH * e +: WIDTH] = value;
  end

endmodule
