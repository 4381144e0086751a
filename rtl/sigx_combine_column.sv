module sigx_combine_column (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        take,
  input  logic [63:0] beat_data,
  input  logic [4:0]  beat,
  input  logic [2:0]  beat_column,
  input  logic [2:0]  geometry,
  input  logic        swap,
  input  logic        upper,
  input  logic        parity,
  output logic        needed,
  output logic [95:0] column,
  output logic [23:0] rows
);

  // geometry 0 to 3 gives columns of 16 >> geometry rows within one beat, and 4 gives 24 rows
  localparam logic [2:0] WIDE = 3'd4;

  logic [3:0]  previous [16];
  logic [3:0]  lane [16];
  logic [3:0]  by_eight [8];
  logic [3:0]  by_four [8];
  logic [3:0]  by_two [8];
  logic [3:0]  shifted [16];
  logic [3:0]  rotated [16];
  logic [3:0]  narrow [24];
  logic [3:0]  gathered [24];
  logic [3:0]  wide [24];
  logic [3:0]  lane_offset;
  logic [1:0]  wide_phase;
  logic [3:0]  wide_column;
  logic [1:0]  wide_turn;
  logic [4:0]  row_count;
  logic        previous_clk;

  // one column of one beat, where lanes 8 to 15 serve only 16-row columns and never shift
  always_comb begin
    case (geometry)
      3'd1:    lane_offset = {beat_column[0], 3'b000};
      3'd2:    lane_offset = {beat_column[1:0], 2'b00};
      3'd3:    lane_offset = {beat_column[2:0], 1'b0};
      default: lane_offset = 4'd0;
    endcase
  end

  always_comb begin
    for (int x = 0; x < 16; x++)
      lane[x] = beat_data[4*x +: 4];
    for (int x = 0; x < 8; x++) begin
      by_eight[x] = lane_offset[3] ? lane[x + 8] : lane[x];
      by_four[x] = (lane_offset[2] && (x < 4)) ? by_eight[x + 4] : by_eight[x];
      by_two[x] = (lane_offset[1] && (x < 6)) ? by_four[x + 2] : by_four[x];
    end
    for (int x = 0; x < 16; x++)
      shifted[x] = (x < 8) ? by_two[x % 8] : lane[x];
    for (int r = 0; r < 16; r++)
      rotated[r] = (swap && parity) ? shifted[r ^ 1] : shifted[r];
    for (int r = 0; r < 24; r++) begin
      if (r < 8)
        narrow[r] = rotated[r];
      else if (r < 16)
        narrow[r] = upper ? rotated[r - 8] : rotated[r];
      else
        narrow[r] = 4'd0;
    end
  end

  // columns of 24 rows span beats, so the previous beat is kept
  sigx_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (take && (geometry == WIDE)),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int x = 0; x < 16; x++)
      previous[x] <= beat_data[4*x +: 4];
  end

  // beats 3g, 3g + 1 and 3g + 2 give columns 2g (at 3g + 1) and 2g + 1
  always_comb begin
    wide_phase = 2'd0;
    wide_column = 4'd0;
    for (int g = 0; g < 7; g++) begin
      if (beat == 5'(3 * g + 1)) begin
        wide_phase = 2'd1;
        wide_column = 4'(2 * g);
      end
      if (beat == 5'(3 * g + 2)) begin
        wide_phase = 2'd2;
        wide_column = 4'(2 * g + 1);
      end
    end
  end

  always_comb begin
    case (wide_column)
      4'd1, 4'd4, 4'd7, 4'd10: wide_turn = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: wide_turn = 2'd2;
      default:                 wide_turn = 2'd0;
    endcase
  end

  always_comb begin
    for (int x = 0; x < 24; x++) begin
      if (!wide_column[0])
        gathered[x] = (x < 16) ? previous[x % 16] : beat_data[4*(x % 16) +: 4];
      else
        gathered[x] = (x < 8) ? previous[(x + 8) % 16] : beat_data[4*((x + 8) % 16) +: 4];
    end
  end

  // rows rotate within groups of three by the column number
  always_comb begin
    for (int r = 0; r < 24; r++) begin
      case (wide_turn)
        2'd1:    wide[r] = gathered[3*(r/3) + (r + 2) % 3];
        2'd2:    wide[r] = gathered[3*(r/3) + (r + 1) % 3];
        default: wide[r] = gathered[r];
      endcase
    end
  end

  // selection
  assign needed = (geometry != WIDE) || (wide_phase != 2'd0);

  always_comb begin
    for (int r = 0; r < 24; r++)
      column[4*r +: 4] = (geometry == WIDE) ? wide[r] : narrow[r];
  end

  assign row_count = (geometry == WIDE) ? 5'd24 : (5'd16 >> geometry);

  always_comb begin
    for (int r = 0; r < 24; r++) begin
      if (geometry == WIDE)
        rows[r] = 1'b1;
      else if (upper)
        rows[r] = (r >= 8) && (5'(r) < 5'd8 + row_count);
      else
        rows[r] = 5'(r) < row_count;
    end
  end

endmodule
