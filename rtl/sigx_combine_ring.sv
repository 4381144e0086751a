module sigx_combine_ring (
  input  logic         clk,
  input  logic         insert,
  input  logic [95:0]  column,
  input  logic [23:0]  rows,
  input  logic         first,
  input  logic         pair_previous,
  input  logic         pair_last,
  input  logic         shift,
  output logic [191:0] window
);

  // cell k holds coded bit k = 13 r + c, row r and column c of the interleaver
  localparam int COLUMNS = 13;
  localparam int ROWS = 24;
  localparam int CELLS = COLUMNS * ROWS;
  localparam int CHUNK = 16;

  logic [6*CELLS-1:0] cells;
  logic [6*CELLS-1:0] rotated;
  logic signed [5:0]  old_value [ROWS];
  logic signed [5:0]  copy_sum [ROWS];
  logic signed [5:0]  new_value [ROWS];
  logic signed [5:0]  pair_sum [8];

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
    for (int r = 0; r < 8; r++)
      pair_sum[r] = saturate(7'(signed'(cells[6*(COLUMNS*r + COLUMNS - 1) +: 6]))
                           + 7'(signed'(cells[6*(COLUMNS*(r + 8) + COLUMNS - 1) +: 6])));
  end

  always_comb begin
    rotated = {6'd0, cells[6*CELLS-1:6]};
    for (int r = 0; r < ROWS; r++)
      rotated[6*(COLUMNS*r + COLUMNS - 1) +: 6] = new_value[r];
    if (pair_previous) begin
      for (int r = 0; r < 8; r++)
        rotated[6*(COLUMNS*r + COLUMNS - 2) +: 6] = pair_sum[r];
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (insert)
      cells <= rotated;
    else if (shift)
      cells <= {{6*CHUNK{1'b0}}, cells[6*CELLS-1:6*CHUNK]};
    else if (pair_last)
      for (int r = 0; r < 8; r++)
        cells[6*(COLUMNS*r + COLUMNS - 1) +: 6] <= pair_sum[r];
  end

  assign window = cells[191:0];

endmodule
