module sigx_rumap_code (
  input  logic       format,
  input  logic [7:0] stored,
  output logic [7:0] code,
  output logic       mru
);

  localparam logic [7:0] CODE_EMPTY = 8'd113;
  localparam logic [7:0] CODE_RESERVED = 8'd255;

  // EHT codes in the HE code space; the multiple RUs (codes 32 to 55 and 96
  // to 255) pass unchanged to their own table, and a reserved code never
  // reaches a record
  always_comb begin
    if (!format) begin
      code = (stored >= 8'd224) ? CODE_RESERVED : stored;
    end else begin
      casez (stored)
        8'b0000_????: code = {4'b0000, stored[3:0]};
        8'd16:        code = 8'd32;
        8'd17:        code = 8'd40;
        8'd18:        code = 8'd48;
        8'd19:        code = 8'd56;
        8'd20:        code = 8'd64;
        8'd21:        code = 8'd72;
        8'd22:        code = 8'd80;
        8'd23:        code = 8'd88;
        8'd24:        code = 8'd112;
        8'd25:        code = 8'd128;
        8'd26:        code = CODE_EMPTY;
        8'd27:        code = CODE_EMPTY;
        8'd28:        code = CODE_EMPTY;
        8'd29:        code = CODE_EMPTY;
        8'd30:        code = CODE_EMPTY;
        8'b010?_????: code = {3'b110, stored[4:0]};
        default:      code = stored;
      endcase
    end
  end

  assign mru = format & (((stored[7:5] == 3'b001) & (stored[4:3] != 2'b11)) | stored[7] | (stored[6:5] == 2'b11));

endmodule
