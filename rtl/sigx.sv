module sigx #(
  parameter int NUM_DECODERS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  ing_tdata,
  input  logic         ing_tuser,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic         ing_tlast,
  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         rec_tlast,
  input  logic         cap_clk,
  input  logic [511:0] trace_in_data,
  input  logic [15:0]  trace_in_side,
  output logic [511:0] trace_out_data,
  output logic [15:0]  trace_out_side,
  input  logic [7:0]   trace_credit_in,
  output logic [7:0]   trace_credit_out,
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
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic                       rst;

  logic                       cfg_enable;
  logic                       cfg_crc_records;
  logic [7:0]                 cfg_radio_en;
  logic                       core_ready;

  logic                       ib_valid;
  logic                       ib_ready;
  logic [1:0]                 ib_kind;
  logic [63:0]                ib_data;
  logic [4:0]                 ib_beat;

  logic                       cb_valid;
  logic                       cb_ready;
  logic [63:0]                cb_hdr;
  logic [95:0]                cb_steps;
  logic [3:0]                 cb_count;
  logic                       cb_first;
  logic                       cb_last;

  logic [NUM_DECODERS-1:0]    dec_ready;
  logic [NUM_DECODERS-1:0]    dec_start;
  logic [6:0]                 dec_len;
  logic [383:0]               row_bus;
  logic [NUM_DECODERS-1:0]    row_load;
  logic [NUM_DECODERS-1:0]    row_req;

  logic                       dsp_valid;
  logic [2:0]                 dsp_dec;
  logic [61:0]                dsp_meta;
  logic                       dsp_space;

  logic [NUM_DECODERS-1:0]    dec_out_valid;
  logic [64*NUM_DECODERS-1:0] dec_out_bits;
  logic [NUM_DECODERS-1:0]    dec_out_ack;

  logic                       rt_valid;
  logic                       rt_ready;
  logic [61:0]                rt_meta;
  logic [63:0]                rt_bits;

  logic                       pf_valid;
  logic                       pf_ready;
  logic [61:0]                pf_meta;
  logic                       pf_crc_ok;
  logic [71:0]                pf_ru;
  logic                       pf_center;
  logic [2:0]                 pf_nonofdma;
  logic [21:0]                pf_user0;
  logic [21:0]                pf_user1;
  logic [1:0]                 pf_users;

  logic                       uc_valid;
  logic [5:0]                 uc_queue;
  logic                       uc_invalid;
  logic [6:0]                 uc_count;

  logic                       rm_valid;
  logic                       rm_ready;
  logic [127:0]               rm_data;
  logic                       rm_last;

  logic                       ev_accepted;
  logic                       ev_hdr_err;
  logic                       ev_len_err;
  logic                       ev_disabled;
  logic                       ev_copy_drop;
  logic                       ev_seq_drop;
  logic                       ev_unfinished;
  logic                       ev_crc_common;
  logic                       ev_crc_user;
  logic                       ev_decoded;
  logic                       ev_rec_sent;
  logic [7:0]                 free_slots;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets and configuration
  sigx_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (rst)
  );

  sigx_regs u_regs (
    .fab_clk         (fab_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .clk             (core_clk),
    .rst             (rst),
    .ev_accepted     (ev_accepted),
    .ev_hdr_err      (ev_hdr_err),
    .ev_len_err      (ev_len_err),
    .ev_disabled     (ev_disabled),
    .ev_copy_drop    (ev_copy_drop),
    .ev_seq_drop     (ev_seq_drop),
    .ev_unfinished   (ev_unfinished),
    .ev_crc_common   (ev_crc_common),
    .ev_crc_user     (ev_crc_user),
    .ev_decoded      (ev_decoded),
    .ev_rec_sent     (ev_rec_sent),
    .free_slots      (free_slots),
    .cfg_enable      (cfg_enable),
    .cfg_crc_records (cfg_crc_records),
    .cfg_radio_en    (cfg_radio_en),
    .core_ready      (core_ready)
  );

  // soft-bit path
  sigx_ingress u_ingress (
    .clk          (core_clk),
    .rst          (rst),
    .ing_tdata    (ing_tdata),
    .ing_tuser    (ing_tuser),
    .ing_tvalid   (ing_tvalid),
    .ing_tready   (ing_tready),
    .ing_tlast    (ing_tlast),
    .core_ready   (core_ready),
    .cfg_enable   (cfg_enable),
    .cfg_radio_en (cfg_radio_en),
    .ib_valid     (ib_valid),
    .ib_ready     (ib_ready),
    .ib_kind      (ib_kind),
    .ib_data      (ib_data),
    .ib_beat      (ib_beat),
    .ev_accepted  (ev_accepted),
    .ev_hdr_err   (ev_hdr_err),
    .ev_len_err   (ev_len_err),
    .ev_disabled  (ev_disabled)
  );

  sigx_combine u_combine (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ib_valid     (ib_valid),
    .ib_ready     (ib_ready),
    .ib_kind      (ib_kind),
    .ib_data      (ib_data),
    .ib_beat      (ib_beat),
    .cb_valid     (cb_valid),
    .cb_ready     (cb_ready),
    .cb_hdr       (cb_hdr),
    .cb_steps     (cb_steps),
    .cb_count     (cb_count),
    .cb_first     (cb_first),
    .cb_last      (cb_last),
    .ev_copy_drop (ev_copy_drop)
  );

  sigx_softbuf #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_softbuf (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cb_valid      (cb_valid),
    .cb_ready      (cb_ready),
    .cb_hdr        (cb_hdr),
    .cb_steps      (cb_steps),
    .cb_count      (cb_count),
    .cb_first      (cb_first),
    .cb_last       (cb_last),
    .dec_ready     (dec_ready),
    .dec_start     (dec_start),
    .dec_len       (dec_len),
    .row_bus       (row_bus),
    .row_load      (row_load),
    .row_req       (row_req),
    .dsp_valid     (dsp_valid),
    .dsp_dec       (dsp_dec),
    .dsp_meta      (dsp_meta),
    .dsp_space     (dsp_space),
    .uc_valid      (uc_valid),
    .uc_queue      (uc_queue),
    .uc_invalid    (uc_invalid),
    .uc_count      (uc_count),
    .ev_seq_drop   (ev_seq_drop),
    .ev_unfinished (ev_unfinished),
    .free_slots    (free_slots)
  );

  // decoder bank
  for (genvar d = 0; d < NUM_DECODERS; d++) begin : g_decoder
    sigx_viterbi u_viterbi (
      .clk      (core_clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .ready    (dec_ready[d]),
      .start    (dec_start[d]),
      .len      (dec_len),
      .row_bus  (row_bus),
      .row_load (row_load[d]),
      .row_req  (row_req[d]),
      .out_valid (dec_out_valid[d]),
      .out_bits (dec_out_bits[64*d +: 64]),
      .out_ack  (dec_out_ack[d])
    );
  end

  sigx_retire #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_retire (
    .clk           (core_clk),
    .rst           (rst),
    .dsp_valid     (dsp_valid),
    .dsp_dec       (dsp_dec),
    .dsp_meta      (dsp_meta),
    .dsp_space     (dsp_space),
    .dec_out_valid (dec_out_valid),
    .dec_out_bits  (dec_out_bits),
    .dec_out_ack   (dec_out_ack),
    .rt_valid      (rt_valid),
    .rt_ready      (rt_ready),
    .rt_meta       (rt_meta),
    .rt_bits       (rt_bits),
    .ev_decoded    (ev_decoded)
  );

  // fields, RU map and records
  sigx_parser u_parser (
    .clk         (core_clk),
    .rst         (rst),
    .rt_valid    (rt_valid),
    .rt_ready    (rt_ready),
    .rt_meta     (rt_meta),
    .rt_bits     (rt_bits),
    .pf_valid    (pf_valid),
    .pf_ready    (pf_ready),
    .pf_meta     (pf_meta),
    .pf_crc_ok   (pf_crc_ok),
    .pf_ru       (pf_ru),
    .pf_center   (pf_center),
    .pf_nonofdma (pf_nonofdma),
    .pf_user0    (pf_user0),
    .pf_user1    (pf_user1),
    .pf_users    (pf_users),
    .ev_crc_user (ev_crc_user)
  );

  sigx_rumap u_rumap (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_crc_records (cfg_crc_records),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_meta         (pf_meta),
    .pf_crc_ok       (pf_crc_ok),
    .pf_ru           (pf_ru),
    .pf_center       (pf_center),
    .pf_nonofdma     (pf_nonofdma),
    .pf_user0        (pf_user0),
    .pf_user1        (pf_user1),
    .pf_users        (pf_users),
    .uc_valid        (uc_valid),
    .uc_queue        (uc_queue),
    .uc_invalid      (uc_invalid),
    .uc_count        (uc_count),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_data         (rm_data),
    .rm_last         (rm_last),
    .ev_crc_common   (ev_crc_common)
  );

  sigx_records u_records (
    .clk         (core_clk),
    .rst         (rst),
    .rm_valid    (rm_valid),
    .rm_ready    (rm_ready),
    .rm_data     (rm_data),
    .rm_last     (rm_last),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tlast   (rec_tlast),
    .ev_rec_sent (ev_rec_sent)
  );

  // trace bus pass-through
  sigx_trace u_trace (
    .cap_clk          (cap_clk),
    .trace_in_data    (trace_in_data),
    .trace_in_side    (trace_in_side),
    .trace_out_data   (trace_out_data),
    .trace_out_side   (trace_out_side),
    .trace_credit_in  (trace_credit_in),
    .trace_credit_out (trace_credit_out)
  );

endmodule
