module sigx_regs (
  input  logic        fab_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        rst,
  input  logic        ev_accepted,
  input  logic        ev_hdr_err,
  input  logic        ev_len_err,
  input  logic        ev_disabled,
  input  logic        ev_copy_drop,
  input  logic        ev_seq_drop,
  input  logic        ev_unfinished,
  input  logic        ev_crc_common,
  input  logic        ev_crc_user,
  input  logic        ev_decoded,
  input  logic        ev_rec_sent,
  input  logic [7:0]  free_slots,
  output logic        cfg_enable,
  output logic        cfg_crc_records,
  output logic [7:0]  cfg_radio_en,
  output logic        core_ready
);

  logic         req;
  logic         req_sync;
  logic         ack;
  logic         ack_sync;
  logic [9:0]   held_config;
  logic [184:0] snapshot;
  logic [10:0]  events;

  // counters in register order, PKT_ACCEPTED first
  assign events = {ev_rec_sent, ev_decoded, ev_crc_user, ev_crc_common, ev_unfinished, ev_seq_drop,
                   ev_copy_drop, ev_disabled, ev_len_err, ev_hdr_err, ev_accepted};

  sigx_regs_fabric u_fabric (
    .fab_clk       (fab_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .ack_sync      (ack_sync),
    .held_config   (held_config),
    .snapshot      (snapshot)
  );

  sigx_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sigx_sync u_ack_sync (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sigx_regs_core u_core (
    .clk             (clk),
    .rst             (rst),
    .req_sync        (req_sync),
    .ack             (ack),
    .held_config     (held_config),
    .snapshot        (snapshot),
    .events          (events),
    .free_slots      (free_slots),
    .cfg_enable      (cfg_enable),
    .cfg_crc_records (cfg_crc_records),
    .cfg_radio_en    (cfg_radio_en),
    .core_ready      (core_ready)
  );

endmodule
