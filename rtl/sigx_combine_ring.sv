module sigx_combine_ring (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         insert,
  input  logic [95:0]  column,
  input  logic [23:0]  rows,
  input  logic         first,
  input  logic         pair_previous,
  input  logic         pair_last,
  input  logic         load,
  input  logic         shift,
  output logic [191:0] window
);

  // cell k holds coded bit k = 13 r + c, row r and column c of the interleaver
  localparam int COLUMNS = 13;
  localparam int ROWS = 24;
  localparam int CELLS = COLUMNS * ROWS;
  localparam int CHUNK = 16;
  localparam int BLOCKS = (CELLS + CHUNK - 1) / CHUNK;
  localparam int PAIRS = 8;
  localparam logic [6*COLUMNS-1:0] INVERTED = {6'h00, {6{12'hFC0}}};

  logic [6*CELLS-1:0]   cells;
  logic [6*CELLS-1:0]   rotated;
  logic signed [5:0]    old_value [ROWS];
  logic signed [5:0]    copy_sum [ROWS];
  logic signed [5:0]    new_value [ROWS];
  logic signed [5:0]    pair_sum [PAIRS];
  logic [ROWS-1:0]      row_clk;
  logic                 pair_clk;
  logic [6*CHUNK*BLOCKS-1:0] padded;
  logic [4:0]           block;
  logic [4:0]           block_read;
  logic [6*CHUNK-1:0]   block_cells;
  logic [6*CHUNK-1:0]   lower;
  logic [6*CHUNK-1:0]   upper;
  logic [6*CHUNK-1:0]   lower_next;
  logic [6*CHUNK-1:0]   upper_next;
  logic                 window_clk;

  function automatic logic signed [5:0] saturate(input logic signed [6:0] value);
    if (value > 7'sd31)
      return 6'sd31;
    if (value < -7'sd31)
      return -6'sd31;
    return value[5:0];
  endfunction

  // column 0 leaves the ring and comes back as column 12 with the new copy added
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      old_value[r] = cells[6*COLUMNS*r +: 6];
      copy_sum[r] = saturate((first ? 7'sd0 : 7'(old_value[r])) + 7'(signed'(column[4*r +: 4])));
      new_value[r] = rows[r] ? copy_sum[r] : old_value[r];
    end
  end

  // the dual carrier halves of a column (rows 0 to 7 and 8 to 15) are added once
  // the column is complete in position 12, as the next column comes in or in
  // place for the last one, which keeps the two adders out of series
  always_comb begin
    for (int r = 0; r < PAIRS; r++)
      pair_sum[r] = saturate(7'(signed'(cells[6*(COLUMNS*r + COLUMNS - 1) +: 6]))
                           + 7'(signed'(cells[6*(COLUMNS*(r + 8) + COLUMNS - 1) +: 6])));
  end

  always_comb begin
    rotated = {6'd0, cells[6*CELLS-1:6]};
    for (int r = 0; r < ROWS; r++)
      rotated[6*(COLUMNS*r + COLUMNS - 1) +: 6] = new_value[r];
    if (pair_previous) begin
      for (int r = 0; r < PAIRS; r++)
        rotated[6*(COLUMNS*r + COLUMNS - 2) +: 6] = pair_sum[r];
    end
  end

  // ring rows, which move only on insert, so a cell has a single source
  // Odd columns are kept inverted. The flip-flops have only an inverted output,
  // so a row then moves from cell to cell with no inverter between them.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int FIRST = COLUMNS * r;
    localparam int WIDTH = (r < PAIRS) ? COLUMNS - 1 : COLUMNS;

    logic [6*WIDTH-1:0] stored;

    sigx_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert),
      .test_enable (scan_en),
      .gclk        (row_clk[r])
    );

    always_ff @(posedge row_clk[r])
      stored <= rotated[6*FIRST +: 6*WIDTH] ^ INVERTED[6*WIDTH-1:0];

    assign cells[6*FIRST +: 6*WIDTH] = stored ^ INVERTED[6*WIDTH-1:0];
  end

  // pair cells of column 12
  sigx_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (insert || pair_last),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  for (genvar r = 0; r < PAIRS; r++) begin : g_pair
    logic [5:0] stored;

    always_ff @(posedge pair_clk)
      stored <= insert ? rotated[6*(COLUMNS*r + COLUMNS - 1) +: 6] : pair_sum[r];

    assign cells[6*(COLUMNS*r + COLUMNS - 1) +: 6] = stored;
  end

  // read window
  // The window holds ring cells 16 j to 16 j + 31 after j shifts, as a ring that
  // moved by 16 cells a chunk would, with zero cells beyond the last. The ring
  // itself stays still while a symbol is read, since no column is inserted then.
  assign padded = {{6*(CHUNK*BLOCKS-CELLS){1'b0}}, cells};
  assign block_read = load ? 5'd1 : block;

  always_comb begin
    block_cells = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (block_read == 5'(b))
        block_cells = padded[6*CHUNK*b +: 6*CHUNK];
    end
  end

  // pair cells 12 and 25 are written by pair_last at the edge that loads the window
  always_comb begin
    lower_next = load ? cells[6*CHUNK-1:0] : upper;
    upper_next = block_cells;
    if (pair_last) begin
      lower_next[6*12 +: 6] = pair_sum[0];
      upper_next[6*(COLUMNS + 12 - CHUNK) +: 6] = pair_sum[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      block <= 5'd2;
    else if (shift)
      block <= block + 1'b1;
  end

  sigx_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load || shift),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    lower <= lower_next;
    upper <= upper_next;
  end

  assign window = {upper, lower};

endmodule
