module sigx_rumap_mru (
  input  logic [7:0] code,
  input  logic [2:0] offset,
  output logic [3:0] size,
  output logic [3:0] position,
  output logic [2:0] mimo_position,
  output logic [2:0] mimo_users
);

  // one RU of a small-MRU code: size in bits 7:4, position in bits 3:0
  localparam logic [7:0] RU_26_0 = 8'h00;
  localparam logic [7:0] RU_26_1 = 8'h01;
  localparam logic [7:0] RU_26_2 = 8'h02;
  localparam logic [7:0] RU_26_3 = 8'h03;
  localparam logic [7:0] RU_26_4 = 8'h04;
  localparam logic [7:0] RU_26_5 = 8'h05;
  localparam logic [7:0] RU_26_6 = 8'h06;
  localparam logic [7:0] RU_26_7 = 8'h07;
  localparam logic [7:0] RU_26_8 = 8'h08;
  localparam logic [7:0] RU_52_0 = 8'h10;
  localparam logic [7:0] RU_52_1 = 8'h11;
  localparam logic [7:0] RU_52_2 = 8'h12;
  localparam logic [7:0] RU_52_3 = 8'h13;
  localparam logic [7:0] RU_106_0 = 8'h20;
  localparam logic [7:0] RU_106_1 = 8'h21;
  localparam logic [7:0] MRU_52_1 = 8'h80;
  localparam logic [7:0] MRU_52_2 = 8'h81;
  localparam logic [7:0] MRU_52_3 = 8'h82;
  localparam logic [7:0] MRU_106_1 = 8'h90;
  localparam logic [7:0] MRU_106_2 = 8'h91;

  logic [6:0][7:0] rus;
  logic [7:0]      ru;
  logic            large_mru;

  // RUs of codes 32 to 55 from the lowest frequency, one user field each
  always_comb begin
    rus = '0;
    case (code)
      8'd32: rus = {RU_26_8, MRU_52_3, RU_26_4, RU_26_3, RU_26_2, RU_26_1, RU_26_0};
      8'd33: rus[5:0] = {RU_26_8, MRU_52_3, RU_26_4, RU_52_1, RU_26_1, RU_26_0};
      8'd34: rus[5:0] = {RU_26_8, MRU_52_3, RU_26_4, RU_26_3, RU_26_2, RU_52_0};
      8'd35: rus[4:0] = {RU_26_8, MRU_52_3, RU_26_4, RU_52_1, RU_52_0};
      8'd36: rus = {RU_26_8, RU_26_7, RU_26_6, RU_26_5, RU_26_4, MRU_52_1, RU_26_0};
      8'd37: rus[5:0] = {RU_52_3, RU_26_6, RU_26_5, RU_26_4, MRU_52_1, RU_26_0};
      8'd38: rus[5:0] = {RU_26_8, RU_26_7, RU_52_2, RU_26_4, MRU_52_1, RU_26_0};
      8'd39: rus[4:0] = {RU_52_3, RU_52_2, RU_26_4, MRU_52_1, RU_26_0};
      8'd40: rus[4:0] = {MRU_106_2, RU_26_3, RU_26_2, RU_26_1, RU_26_0};
      8'd41: rus[3:0] = {MRU_106_2, RU_52_1, RU_26_1, RU_26_0};
      8'd42: rus[3:0] = {MRU_106_2, RU_26_3, RU_26_2, RU_52_0};
      8'd43: rus[2:0] = {MRU_106_2, RU_52_1, RU_52_0};
      8'd44: rus[4:0] = {RU_26_8, RU_26_7, RU_26_6, RU_26_5, MRU_106_1};
      8'd45: rus[3:0] = {RU_52_3, RU_26_6, RU_26_5, MRU_106_1};
      8'd46: rus[3:0] = {RU_26_8, RU_26_7, RU_52_2, MRU_106_1};
      8'd47: rus[2:0] = {RU_52_3, RU_52_2, MRU_106_1};
      8'd48: rus[1:0] = {RU_106_1, MRU_106_1};
      8'd49: rus[2:0] = {RU_26_8, MRU_52_3, MRU_106_1};
      8'd50: rus[1:0] = {MRU_106_2, RU_106_0};
      8'd51: rus[2:0] = {MRU_106_2, MRU_52_1, RU_26_0};
      8'd52: rus[3:0] = {RU_26_8, MRU_52_3, RU_26_4, RU_106_0};
      8'd53: rus[3:0] = {RU_106_1, RU_26_4, MRU_52_1, RU_26_0};
      8'd54: rus[4:0] = {RU_26_8, MRU_52_3, RU_26_4, MRU_52_1, RU_26_0};
      8'd55: rus[3:0] = {RU_52_3, RU_52_2, MRU_52_2, RU_52_0};
      default: begin
      end
    endcase
  end

  assign ru = rus[offset];

  // codes 96 to 255: 484+242, 996+484, 3x996 and 3x996+484 with y + 1 user
  // fields, the MRU number in bits 4:3 (5:3 for 3x996+484)
  assign large_mru = code[7] | code[6];

  always_comb begin
    size = ru[7:4];
    position = ru[3:0];
    mimo_position = 3'd0;
    mimo_users = 3'd0;
    if (large_mru) begin
      position = {2'b00, code[4:3]};
      mimo_position = offset;
      mimo_users = code[2:0];
      case (code[7:5])
        3'b011:  size = 4'd10;
        3'b100:  size = 4'd11;
        3'b101:  size = 4'd14;
        default: begin
          size = 4'd15;
          position = {1'b0, code[5:3]};
        end
      endcase
    end
  end

endmodule
