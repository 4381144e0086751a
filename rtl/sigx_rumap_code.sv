module sigx_rumap_code (
  input  logic       format,
  input  logic [7:0] stored,
  output logic [7:0] code
);

  localparam logic [7:0] CODE_EMPTY = 8'd113;
  localparam logic [7:0] CODE_RESERVED = 8'd255;

  // EHT codes in the HE code space; 4x996 takes the unused HE codes 224 to 231
  always_comb begin
    if (!format) begin
      code = (stored >= 8'd224) ? CODE_RESERVED : stored;
    end else begin
      casez (stored[6:0])
        7'b000_????: code = {4'b0000, stored[3:0]};
        7'b001_0000: code = 8'd32;
        7'b001_0001: code = 8'd40;
        7'b001_0010: code = 8'd48;
        7'b001_0011: code = 8'd56;
        7'b001_0100: code = 8'd64;
        7'b001_0101: code = 8'd72;
        7'b001_0110: code = 8'd80;
        7'b001_0111: code = 8'd88;
        7'b001_1000: code = 8'd112;
        7'b001_1001: code = 8'd128;
        7'b001_1010: code = CODE_EMPTY;
        7'b001_1011: code = CODE_EMPTY;
        7'b001_110?: code = CODE_EMPTY;
        7'b001_1110: code = CODE_EMPTY;
        7'b10?_????: code = {1'b1, stored[6:0]};
        7'b110_0???: code = {1'b1, stored[6:0]};
        default:     code = CODE_RESERVED;
      endcase
    end
  end

endmodule
