module sigx_combine_select (
  input  logic [191:0] window,
  input  logic [2:0]   pattern,
  output logic [95:0]  steps
);

  // pattern 0 serves rate 1/2, patterns 1 to 4 the chunks of rate 2/3 in turn
  // and 5 to 7 those of rate 3/4, each from a fixed coded bit of the window
  function automatic int coded_before(input int step);
    int earlier;
    case (step % 3)
      0:       earlier = 0;
      1:       earlier = 2;
      default: earlier = 3;
    endcase
    return 4 * (step / 3) + earlier;
  endfunction

  function automatic int source(input int pattern_number, input int lane);
    int step;
    int is_b;
    int start;
    int offset;
    int relative;
    step = lane / 2;
    is_b = lane % 2;
    if (pattern_number == 0)
      return lane;
    if (pattern_number <= 4) begin
      case (pattern_number)
        1:       offset = 0;
        2:       offset = 12;
        3:       offset = 8;
        default: offset = 4;
      endcase
      if (step % 2 == 0)
        return offset + 3 * (step / 2) + is_b;
      return (is_b == 0) ? offset + 3 * (step / 2) + 2 : -1;
    end
    case (pattern_number)
      5: begin
        start = 0;
        offset = 0;
      end
      6: begin
        start = 2;
        offset = 11;
      end
      default: begin
        start = 1;
        offset = 6;
      end
    endcase
    relative = offset + coded_before(start + step) - coded_before(start);
    case ((start + step) % 3)
      0:       return relative + is_b;
      1:       return (is_b == 0) ? relative : -1;
      default: return (is_b == 1) ? relative : -1;
    endcase
  endfunction

  // stolen bits are zero soft bits
  always_comb begin
    int position;
    steps = '0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int p = 0; p < 8; p++) begin
        position = source(p, lane);
        if ((pattern == 3'(p)) && (position >= 0))
          steps[6*lane +: 6] = window[6*position +: 6];
      end
    end
  end

endmodule
