module sigx_regs_fabric (
  input  logic         fab_clk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         req,
  input  logic         ack_sync,
  output logic [9:0]   held_config,
  input  logic [184:0] snapshot
);

  // ack_sync must stay low this many cycles before a request is raised, which
  // outlasts a late acknowledge of a request dropped by a fabric reset
  localparam int GAP = 6;

  logic        transfer;
  logic        write_pending;
  logic [5:0]  write_word;
  logic        write_ctrl;
  logic        write_radio;
  logic [1:0]  ctrl;
  logic [1:0]  ctrl_next;
  logic [7:0]  radio_en;
  logic [7:0]  radio_en_next;
  logic [31:0] read_value;
  logic [2:0]  gap_count;
  logic        start;
  logic        copy;
  logic [15:0] snapshots;
  logic        copy_ready;
  logic [7:0]  copy_free_slots;
  logic [15:0] copy_counter [11];

  // zero-wait-state slave
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn)
      write_pending <= 1'b0;
    else
      write_pending <= transfer & ahb_hwrite;
  end

  always_ff @(posedge fab_clk) begin
    if (transfer)
      write_word <= ahb_haddr[7:2];
  end

  // configuration registers
  assign write_ctrl = write_pending & (write_word == 6'h01);
  assign write_radio = write_pending & (write_word == 6'h02);
  assign ctrl_next = write_ctrl ? ahb_hwdata[1:0] : ctrl;
  assign radio_en_next = write_radio ? ahb_hwdata[7:0] : radio_en;

  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      ctrl <= 2'b11;
      radio_en <= 8'hFF;
    end else begin
      ctrl <= ctrl_next;
      radio_en <= radio_en_next;
    end
  end

  // read data, registered, with a write in its data phase forwarded
  always_comb begin
    read_value = '0;
    case (ahb_haddr[7:2])
      6'h00: read_value = 32'h53494758;
      6'h01: read_value = {30'b0, ctrl_next};
      6'h02: read_value = {24'b0, radio_en_next};
      6'h03: read_value = {snapshots, copy_free_slots, 7'b0, copy_ready};
      default: begin
        for (int i = 0; i < 11; i++) begin
          if (ahb_haddr[7:2] == 6'(4 + i))
            read_value = {16'b0, copy_counter[i]};
        end
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn)
      ahb_hrdata <= '0;
    else if (transfer & ~ahb_hwrite)
      ahb_hrdata <= read_value;
  end

  // configuration and snapshot handshake
  assign start = ahb_hresetn & ~req & ~ack_sync & (gap_count == 3'(GAP - 1));
  assign copy = req & ack_sync;

  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      req <= 1'b0;
      gap_count <= '0;
    end else if (req) begin
      if (ack_sync)
        req <= 1'b0;
      gap_count <= '0;
    end else if (ack_sync) begin
      gap_count <= '0;
    end else if (start) begin
      req <= 1'b1;
    end else begin
      gap_count <= gap_count + 1'b1;
    end
  end

  // held from the rise of req until the next one, through a fabric reset too,
  // so that the core never samples it while it changes
  always_ff @(posedge fab_clk) begin
    if (start)
      held_config <= {ctrl_next, radio_en_next};
  end

  // fabric copies of the core snapshot
  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      snapshots <= '0;
      copy_ready <= 1'b0;
      copy_free_slots <= '0;
      for (int i = 0; i < 11; i++)
        copy_counter[i] <= '0;
    end else if (copy) begin
      snapshots <= snapshots + 1'b1;
      copy_ready <= snapshot[184];
      copy_free_slots <= snapshot[183:176];
      for (int i = 0; i < 11; i++)
        copy_counter[i] <= snapshot[16*i +: 16];
    end
  end

endmodule
