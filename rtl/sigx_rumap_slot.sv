module sigx_rumap_slot (
  input  logic       format,
  input  logic       used,
  input  logic [7:0] stored,
  output logic [4:0] count,
  output logic       reserved
);

  logic [4:0] he_count;
  logic       he_reserved;
  logic [4:0] eht_count;
  logic       eht_reserved;
  logic [4:0] small_count;
  logic [2:0] y;

  assign small_count = 5'd9 - 5'(stored[3]) - 5'(stored[2]) - 5'(stored[1]) - 5'(stored[0]);
  assign y = stored[2:0];

  // HE-SIG-B codes
  always_comb begin
    he_count = '0;
    he_reserved = 1'b0;
    casez (stored)
      8'b0000_????: he_count = small_count;
      8'b0001_????: he_count = 5'd3 + 5'(y);
      8'b0010_0???: he_count = 5'd6 + 5'(y);
      8'b0010_1???: he_count = 5'd5 + 5'(y);
      8'b0011_0???: he_count = 5'd5 + 5'(y);
      8'b0011_1???: he_count = 5'd4 + 5'(y);
      8'b0100_0???: he_count = 5'd6 + 5'(y);
      8'b0100_1???: he_count = 5'd5 + 5'(y);
      8'b0101_0???: he_count = 5'd5 + 5'(y);
      8'b0101_1???: he_count = 5'd4 + 5'(y);
      8'b0110_????: he_count = 5'd2 + 5'(stored[3:2]) + 5'(stored[1:0]);
      8'b0111_0000: he_count = 5'd4;
      8'b0111_0001: he_count = 5'd0;
      8'b0111_001?: he_count = 5'd0;
      8'b10??_????: he_count = 5'd3 + 5'(stored[5:3]) + 5'(stored[2:0]);
      8'b110?_????: he_count = 5'd1 + 5'(y);
      default:      he_reserved = 1'b1;
    endcase
  end

  // EHT-SIG codes, stored in seven bits
  always_comb begin
    eht_count = '0;
    eht_reserved = 1'b0;
    casez (stored[6:0])
      7'b000_????: eht_count = small_count;
      7'b001_0000: eht_count = 5'd6;
      7'b001_0001: eht_count = 5'd5;
      7'b001_0010: eht_count = 5'd5;
      7'b001_0011: eht_count = 5'd4;
      7'b001_0100: eht_count = 5'd6;
      7'b001_0101: eht_count = 5'd5;
      7'b001_0110: eht_count = 5'd5;
      7'b001_0111: eht_count = 5'd4;
      7'b001_1000: eht_count = 5'd4;
      7'b001_1001: eht_count = 5'd3;
      7'b001_1010: eht_count = 5'd0;
      7'b001_1011: eht_count = 5'd0;
      7'b001_110?: eht_count = 5'd0;
      7'b001_1110: eht_count = 5'd0;
      7'b10?_????: eht_count = 5'd1 + 5'(y);
      7'b110_0???: eht_count = 5'd1 + 5'(y);
      default:     eht_reserved = 1'b1;
    endcase
  end

  assign count = used ? (format ? eht_count : he_count) : 5'd0;
  assign reserved = used & (format ? eht_reserved : he_reserved);

endmodule
