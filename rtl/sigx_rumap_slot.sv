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

  // EHT-SIG codes, stored in eight bits
  always_comb begin
    eht_count = '0;
    eht_reserved = 1'b0;
    casez (stored)
      8'b0000_????: eht_count = small_count;
      8'd16:        eht_count = 5'd6;
      8'd17:        eht_count = 5'd5;
      8'd18:        eht_count = 5'd5;
      8'd19:        eht_count = 5'd4;
      8'd20:        eht_count = 5'd6;
      8'd21:        eht_count = 5'd5;
      8'd22:        eht_count = 5'd5;
      8'd23:        eht_count = 5'd4;
      8'd24:        eht_count = 5'd4;
      8'd25:        eht_count = 5'd3;
      8'd26:        eht_count = 5'd0;
      8'd27:        eht_count = 5'd0;
      8'd28:        eht_count = 5'd0;
      8'd29:        eht_count = 5'd0;
      8'd30:        eht_count = 5'd0;
      8'd32:        eht_count = 5'd7;
      8'd33:        eht_count = 5'd6;
      8'd34:        eht_count = 5'd6;
      8'd35:        eht_count = 5'd5;
      8'd36:        eht_count = 5'd7;
      8'd37:        eht_count = 5'd6;
      8'd38:        eht_count = 5'd6;
      8'd39:        eht_count = 5'd5;
      8'd40:        eht_count = 5'd5;
      8'd41:        eht_count = 5'd4;
      8'd42:        eht_count = 5'd4;
      8'd43:        eht_count = 5'd3;
      8'd44:        eht_count = 5'd5;
      8'd45:        eht_count = 5'd4;
      8'd46:        eht_count = 5'd4;
      8'd47:        eht_count = 5'd3;
      8'd48:        eht_count = 5'd2;
      8'd49:        eht_count = 5'd3;
      8'd50:        eht_count = 5'd2;
      8'd51:        eht_count = 5'd3;
      8'd52:        eht_count = 5'd4;
      8'd53:        eht_count = 5'd4;
      8'd54:        eht_count = 5'd5;
      8'd55:        eht_count = 5'd4;
      8'b01??_????: eht_count = 5'd1 + 5'(y);
      8'b1???_????: eht_count = 5'd1 + 5'(y);
      default:      eht_reserved = 1'b1;
    endcase
  end

  assign count = used ? (format ? eht_count : he_count) : 5'd0;
  assign reserved = used & (format ? eht_reserved : he_reserved);

endmodule
