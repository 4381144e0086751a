module sigx_rumap_ru (
  input  logic [7:0] code,
  input  logic [4:0] offset,
  output logic [2:0] size,
  output logic [3:0] position,
  output logic [2:0] mimo_position,
  output logic [2:0] mimo_users
);

  localparam logic [2:0] RU_26 = 3'd0;
  localparam logic [2:0] RU_52 = 3'd1;
  localparam logic [2:0] RU_106 = 3'd2;

  logic [2:0] y;
  logic [2:0] head_users;
  logic       in_head;
  logic [4:0] rest;
  logic [4:0] left;
  logic [4:0] count_a;
  logic [4:0] count_b;
  logic [4:0] count_c;
  logic [2:0] small_size;
  logic [3:0] small_position;

  // leading 106-tone RU of the code, and the offset past it
  assign y = code[2:0];

  always_comb begin
    casez (code)
      8'b0110_????: head_users = {1'b0, code[3:2]};
      8'b10??_????: head_users = code[5:3];
      default:      head_users = y;
    endcase
  end

  assign in_head = (offset <= 5'(head_users));
  assign rest = offset - 5'(head_users) - 5'd1;

  // codes 0 to 15: pairs of 26-tone positions merged into 52-tone RUs
  assign count_a = code[3] ? 5'd1 : 5'd2;
  assign count_b = code[2] ? 5'd1 : 5'd2;
  assign count_c = code[1] ? 5'd1 : 5'd2;

  always_comb begin
    left = offset;
    small_size = RU_26;
    small_position = 4'd4;
    if (left < count_a) begin
      small_size = code[3] ? RU_52 : RU_26;
      small_position = code[3] ? 4'd0 : left[3:0];
    end else begin
      left = left - count_a;
      if (left < count_b) begin
        small_size = code[2] ? RU_52 : RU_26;
        small_position = code[2] ? 4'd1 : 4'd2 + left[3:0];
      end else begin
        left = left - count_b;
        if (left != 5'd0) begin
          left = left - 5'd1;
          if (left < count_c) begin
            small_size = code[1] ? RU_52 : RU_26;
            small_position = code[1] ? 4'd2 : 4'd5 + left[3:0];
          end else begin
            left = left - count_c;
            small_size = code[0] ? RU_52 : RU_26;
            small_position = code[0] ? 4'd3 : 4'd7 + left[3:0];
          end
        end
      end
    end
  end

  // RU of the user field at the offset
  always_comb begin
    size = RU_26;
    position = 4'd0;
    mimo_position = 3'd0;
    mimo_users = 3'd0;
    casez (code)
      8'b0000_????: begin
        size = small_size;
        position = small_position;
      end
      8'b0001_0???: begin
        if (offset < 5'd2) begin
          size = RU_52;
          position = offset[3:0];
        end else begin
          size = RU_106;
          position = 4'd1;
          mimo_position = 3'(offset - 5'd2);
          mimo_users = y;
        end
      end
      8'b0001_1???: begin
        if (in_head) begin
          size = RU_106;
          mimo_position = offset[2:0];
          mimo_users = y;
        end else begin
          size = RU_52;
          position = 4'd2 + rest[3:0];
        end
      end
      8'b0010_0???: begin
        if (offset < 5'd5) begin
          position = offset[3:0];
        end else begin
          size = RU_106;
          position = 4'd1;
          mimo_position = 3'(offset - 5'd5);
          mimo_users = y;
        end
      end
      8'b0010_1???: begin
        case (offset)
          5'd0: position = 4'd0;
          5'd1: position = 4'd1;
          5'd2: begin
            size = RU_52;
            position = 4'd1;
          end
          5'd3: position = 4'd4;
          default: begin
            size = RU_106;
            position = 4'd1;
            mimo_position = 3'(offset - 5'd4);
            mimo_users = y;
          end
        endcase
      end
      8'b0011_0???: begin
        case (offset)
          5'd0: size = RU_52;
          5'd1: position = 4'd2;
          5'd2: position = 4'd3;
          5'd3: position = 4'd4;
          default: begin
            size = RU_106;
            position = 4'd1;
            mimo_position = 3'(offset - 5'd4);
            mimo_users = y;
          end
        endcase
      end
      8'b0011_1???: begin
        case (offset)
          5'd0: size = RU_52;
          5'd1: begin
            size = RU_52;
            position = 4'd1;
          end
          5'd2: position = 4'd4;
          default: begin
            size = RU_106;
            position = 4'd1;
            mimo_position = 3'(offset - 5'd3);
            mimo_users = y;
          end
        endcase
      end
      8'b0100_0???: begin
        if (in_head) begin
          size = RU_106;
          mimo_position = offset[2:0];
          mimo_users = y;
        end else begin
          position = 4'd4 + rest[3:0];
        end
      end
      8'b0100_1???: begin
        if (in_head) begin
          size = RU_106;
          mimo_position = offset[2:0];
          mimo_users = y;
        end else if (rest < 5'd3) begin
          position = 4'd4 + rest[3:0];
        end else begin
          size = RU_52;
          position = 4'd3;
        end
      end
      8'b0101_0???: begin
        if (in_head) begin
          size = RU_106;
          mimo_position = offset[2:0];
          mimo_users = y;
        end else begin
          case (rest)
            5'd0: position = 4'd4;
            5'd1: begin
              size = RU_52;
              position = 4'd2;
            end
            5'd2: position = 4'd7;
            default: position = 4'd8;
          endcase
        end
      end
      8'b0101_1???: begin
        if (in_head) begin
          size = RU_106;
          mimo_position = offset[2:0];
          mimo_users = y;
        end else if (rest == 5'd0) begin
          position = 4'd4;
        end else begin
          size = RU_52;
          position = (rest == 5'd1) ? 4'd2 : 4'd3;
        end
      end
      8'b0110_????: begin
        size = RU_106;
        if (in_head) begin
          mimo_position = offset[2:0];
          mimo_users = head_users;
        end else begin
          position = 4'd1;
          mimo_position = rest[2:0];
          mimo_users = {1'b0, code[1:0]};
        end
      end
      8'b0111_0000: begin
        size = RU_52;
        position = offset[3:0];
      end
      8'b10??_????: begin
        if (in_head) begin
          size = RU_106;
          mimo_position = offset[2:0];
          mimo_users = head_users;
        end else if (rest == 5'd0) begin
          position = 4'd4;
        end else begin
          size = RU_106;
          position = 4'd1;
          mimo_position = 3'(rest - 5'd1);
          mimo_users = code[2:0];
        end
      end
      8'b110?_????: begin
        size = 3'd3 + code[5:3];
        mimo_position = offset[2:0];
        mimo_users = y;
      end
      default: begin
      end
    endcase
  end

endmodule
