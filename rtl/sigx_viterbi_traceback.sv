module sigx_viterbi_traceback (
  input  logic        clk,
  input  logic        rst,
  input  logic        out_clk,
  output logic        out_enable,
  input  logic        go,
  input  logic        go_half,
  input  logic [6:0]  go_len,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        busy,
  output logic        out_valid,
  output logic [63:0] out_bits,
  input  logic        out_ack
);

  logic       reading;
  logic [5:0] read_step;
  logic       read_half;
  logic       data_valid;
  logic       data_last;
  logic [5:0] state;
  logic       place_valid;
  logic       place_last;

  // read, one entry per cycle from step L-1 down to step 1
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (go) begin
      reading <= 1'b1;
    end else if (reading && read_step == 6'd1) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      read_step <= 6'(go_len - 7'd1);
      read_half <= go_half;
    end else if (reading) begin
      read_step <= read_step - 6'd1;
    end
  end

  assign read_enable = reading;
  assign read_address = {read_half, read_step};

  // select, the state before the step that was read
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      data_valid <= reading;
      place_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_last <= (read_step == 6'd1);
    place_last <= data_last;
  end

  always_ff @(posedge clk) begin
    if (go)
      state <= 6'd0;
    else if (data_valid)
      state <= {state[4:0], read_data[state]};
  end

  assign busy = reading | data_valid | place_valid;

  // bits arrive from step L-2 down to step 0 and shift in from the bottom, so the last
  // one lands in bit 0 and the cleared bits from L-1 up stay 0
  assign out_enable = rst | go | place_valid;

  always_ff @(posedge out_clk) begin
    if (rst || go)
      out_bits <= '0;
    else
      out_bits <= {out_bits[62:0], state[5]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (place_valid && place_last)
      out_valid <= 1'b1;
    else if (out_ack)
      out_valid <= 1'b0;
  end

endmodule
