module sigx_rumap_code (
  input  logic       format,
  input  logic [7:0] stored,
  output logic [7:0] code,
  output logic       mru
);

  // EHT codes in the HE code space. Every other code passes unchanged: the
  // multiple RUs (codes 32 to 55 and 96 to 255) go to their own table, and a
  // subfield that is reserved or has no user field never reaches a record.
  always_comb begin
    code = stored;
    if (format) begin
      case (stored)
        8'd16:   code = 8'd32;
        8'd17:   code = 8'd40;
        8'd18:   code = 8'd48;
        8'd19:   code = 8'd56;
        8'd20:   code = 8'd64;
        8'd21:   code = 8'd72;
        8'd22:   code = 8'd80;
        8'd23:   code = 8'd88;
        8'd24:   code = 8'd112;
        8'd25:   code = 8'd128;
        default: begin
          if (stored[7:5] == 3'b010)
            code = {3'b110, stored[4:0]};
        end
      endcase
    end
  end

  assign mru = format & (((stored[7:5] == 3'b001) & (stored[4:3] != 2'b11)) | stored[7] | (stored[6:5] == 2'b11));

endmodule
