module sigx_retire #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       dsp_valid,
  input  logic [2:0]                 dsp_dec,
  input  logic [61:0]                dsp_meta,
  output logic                       dsp_space,
  input  logic [NUM_DECODERS-1:0]    dec_out_valid,
  input  logic [64*NUM_DECODERS-1:0] dec_out_bits,
  output logic [NUM_DECODERS-1:0]    dec_out_ack,
  output logic                       rt_valid,
  input  logic                       rt_ready,
  output logic [61:0]                rt_meta,
  output logic [63:0]                rt_bits,
  output logic                       ev_decoded
);

  // one block in add-compare-select, one in traceback and one finished per decoder
  localparam int DEPTH = 3 * NUM_DECODERS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [NUM_DECODERS-1:0] order_decoder [DEPTH];
  logic [61:0]             order_meta [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [NUM_DECODERS-1:0] dispatch_select;
  logic [NUM_DECODERS-1:0] head_decoder;
  logic [61:0]             head_meta;
  logic [63:0]             head_bits;
  logic                    head_done;
  logic                    take;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // dispatch order
  always_comb begin
    for (int d = 0; d < NUM_DECODERS; d++)
      dispatch_select[d] = (dsp_dec == 3'(d));
  end

  always_ff @(posedge clk) begin
    if (dsp_valid) begin
      order_decoder[write_pointer] <= dispatch_select;
      order_meta[write_pointer] <= dsp_meta;
    end
  end

  always @(posedge clk) begin
    if (!rst && dsp_valid) begin
      assert (dsp_space);
      assert (dsp_dec < 3'(NUM_DECODERS));
    end
  end

  // head of the order
  assign head_decoder = order_decoder[read_pointer];
  assign head_meta = order_meta[read_pointer];
  assign head_done = |(head_decoder & dec_out_valid & ~dec_out_ack);
  assign take = head_done & (~rt_valid | rt_ready);

  // the acknowledge is registered to keep rt_ready off the decoders' clock
  // gate enables, so a decoder still shows the taken block while it is high
  always_ff @(posedge clk) begin
    if (rst)
      dec_out_ack <= '0;
    else
      dec_out_ack <= head_decoder & {NUM_DECODERS{take}};
  end

  always_comb begin
    head_bits = '0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (head_decoder[d])
        head_bits = head_bits | dec_out_bits[64*d +: 64];
    end
  end

  // pointers and space
  assign count_next = count + COUNT_BITS'(dsp_valid) - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dsp_space <= 1'b0;
    end else begin
      if (dsp_valid)
        write_pointer <= advance(write_pointer);
      if (take)
        read_pointer <= advance(read_pointer);
      count <= count_next;
      dsp_space <= (count_next < COUNT_BITS'(DEPTH));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      rt_valid <= 1'b0;
    else if (take)
      rt_valid <= 1'b1;
    else if (rt_ready)
      rt_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rt_meta <= head_meta;
      rt_bits <= head_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ev_decoded <= 1'b0;
    else
      ev_decoded <= take;
  end

endmodule
