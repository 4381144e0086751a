module sigx_rumap_context (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [5:0]  queue,
  input  logic        write_low,
  input  logic        write_high,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] select;
  wire  [63:0] low_clk;
  wire  [63:0] high_clk;
  wire  [63:0] entries [64];

  always_comb begin
    for (int q = 0; q < 64; q++)
      select[q] = (queue == 6'(q));
  end

  // two gated clocks per queue, so the array needs no hold multiplexers and
  // the second EHT common block writes bits 63:16 without reading bits 15:0
  for (genvar q = 0; q < 64; q++) begin : g_entry
    logic [15:0] low;
    logic [63:16] high;

    sigx_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_low & select[q]),
      .test_enable (scan_en),
      .gclk        (low_clk[q])
    );

    sigx_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_high & select[q]),
      .test_enable (scan_en),
      .gclk        (high_clk[q])
    );

    always_ff @(posedge low_clk[q])
      low <= write_data[15:0];

    always_ff @(posedge high_clk[q])
      high <= write_data[63:16];

    assign entries[q] = {high, low};
  end

  // and-or read on the decoded queue, which maps to fewer cells than a
  // binary multiplexer tree
  always_comb begin
    read_data = '0;
    for (int q = 0; q < 64; q++)
      read_data = read_data | (entries[q] & {64{select[q]}});
  end

endmodule
