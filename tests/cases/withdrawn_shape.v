// soft-bit store on the withdrawn 256x256 shape, which the kit copy must refuse
module withdrawn_shape (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

  fakeram7_256x256 u_store (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
