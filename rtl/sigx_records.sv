module sigx_records (
  input  logic         clk,
  input  logic         rst,
  input  logic         rm_valid,
  output logic         rm_ready,
  input  logic [127:0] rm_data,
  input  logic         rm_last,
  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         rec_tlast,
  output logic         ev_rec_sent
);

  logic         take;
  logic         bypass;
  logic         read_start;
  logic         write_start;
  logic         out_start;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic [8:0]   stored_next;
  logic [1:0]   pending;
  logic [8:0]   total;
  logic         depart;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         read_return;
  logic         bypass_load;
  logic         bypass_wait;
  logic         held_valid;
  logic [127:0] held_data;
  logic [127:0] out_next;
  logic         out_valid;
  logic [127:1] out_data;
  logic         out_last;
  logic         out_free;

  // a record goes around the macros when nothing is queued or on its way out,
  // and is held back to the edge at which a lone read would arrive
  assign take = rm_valid & rm_ready;
  assign bypass = (stored == '0) & (pending == '0);
  assign read_start = ~take & (stored != '0) & (pending != 2'd2);
  assign write_start = take & ~bypass;
  assign out_start = (take & bypass) | read_start;
  assign depart = out_valid & rec_tready;

  always @(posedge clk) begin
    if (!rst && take)
      assert (rm_data[0] == 1'b0);
  end

  // macro pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_start | read_start;
      ram_we <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      ram_addr <= write_pointer;
    else if (read_start)
      ram_addr <= read_pointer;
  end

  // rec_tlast rides in reserved bit 0, which every record leaves at zero
  always_ff @(posedge clk) begin
    if (take)
      ram_wdata <= {rm_data[127:1], rm_last};
  end

  sigx_sram_256x64 u_queue_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[127:64]),
    .rdata (ram_rdata[127:64])
  );

  sigx_sram_256x64 u_queue_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[63:0]),
    .rdata (ram_rdata[63:0])
  );

  // queue occupancy, counting the records in the output registers too, and
  // rec_tready enters rm_ready only at the last gate to keep the port path short
  assign stored_next = stored + 9'(write_start) - 9'(read_start);
  assign total = stored + 9'(pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      rm_ready <= 1'b0;
    end else begin
      if (write_start)
        write_pointer <= write_pointer + 1'b1;
      if (read_start)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored_next;
      rm_ready <= ~(~depart & ((total == 9'd256) | (take & (total == 9'd255))));
    end
  end

  // records read or bypassed and not yet sent
  always_ff @(posedge clk) begin
    if (rst)
      pending <= '0;
    else
      pending <= pending + 2'(out_start) - 2'(depart);
  end

  // read and bypass timing
  always_ff @(posedge clk) begin
    if (rst) begin
      read_return <= 1'b0;
      bypass_load <= 1'b0;
      bypass_wait <= 1'b0;
    end else begin
      read_return <= ram_ce & ~ram_we;
      bypass_load <= take & bypass;
      bypass_wait <= bypass_load;
    end
  end

  // output register with a skid register behind it. Read data goes straight
  // to the output register when it is free, since the macro output does not
  // hold once ce_in falls.
  assign out_free = ~out_valid | rec_tready;

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= bypass_wait | (held_valid & ~out_free) | (read_return & (held_valid | ~out_free));
  end

  // a bypassed record waits here unseen until bypass_wait, and no read can
  // arrive before it leaves
  always_ff @(posedge clk) begin
    if (bypass_load)
      held_data <= ram_wdata;
    else if (read_return)
      held_data <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= held_valid | read_return;
  end

  assign out_next = held_valid ? held_data : ram_rdata;

  always_ff @(posedge clk) begin
    if (out_free & (held_valid | read_return))
      out_data <= out_next[127:1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_last <= 1'b0;
    else if (out_free & (held_valid | read_return))
      out_last <= out_next[0];
  end

  // rec_tvalid falls at the edge where the core enters reset, not one later
  assign rec_tvalid = out_valid & ~rst;
  assign rec_tdata = {out_data, 1'b0};
  assign rec_tlast = out_last;

  always_ff @(posedge clk) begin
    if (rst)
      ev_rec_sent <= 1'b0;
    else
      ev_rec_sent <= depart;
  end

endmodule
