module sigx_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] ing_tdata,
  input  logic        ing_tuser,
  input  logic        ing_tvalid,
  output logic        ing_tready,
  input  logic        ing_tlast,
  input  logic        core_ready,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_radio_en,
  output logic        ib_valid,
  input  logic        ib_ready,
  output logic [1:0]  ib_kind,
  output logic [63:0] ib_data,
  output logic [4:0]  ib_beat,
  output logic        ev_accepted,
  output logic        ev_hdr_err,
  output logic        ev_len_err,
  output logic        ev_disabled
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    STRAY,
    DISCARD,
    OPEN
  } state_t;

  state_t     state;
  logic [4:0] beat;
  logic [4:0] last_beat;
  logic       output_free;
  logic       beat_ready;
  logic       accept;
  logic       header_beat;
  logic       payload_beat;
  logic       early;

  logic       replay;
  logic       replay_forward;
  logic       replay_hdr_err;
  logic       replay_disabled;
  logic       replay_len_err;
  logic       replay_done;

  logic       format;
  logic [2:0] bandwidth;
  logic [1:0] mode;
  logic [2:0] channel;
  logic [3:0] mcs;
  logic       dcm;
  logic       shape_ok;
  logic       dcm_ok;
  logic [2:0] top_channel;
  logic       header_valid;
  logic       header_enabled;
  logic       header_forward;
  logic       header_ends;
  logic [4:0] header_last_beat;

  logic       end_expected;
  logic       short_packet;
  logic       long_packet;
  logic       good_end;

  logic       load;
  logic [1:0] load_kind;

  // header fields
  assign format = ing_tdata[3];
  assign bandwidth = ing_tdata[6:4];
  assign mode = ing_tdata[8:7];
  assign channel = ing_tdata[11:9];
  assign mcs = ing_tdata[22:19];
  assign dcm = ing_tdata[23];

  // header check
  always_comb begin
    if (!format) begin
      shape_ok = (bandwidth <= 3'd3) && (mode <= 2'd1) && (mcs <= 4'd5);
      dcm_ok = !dcm || (mcs == 4'd0) || (mcs == 4'd1) || (mcs == 4'd3) || (mcs == 4'd4);
      top_channel = (bandwidth == 3'd0) ? 3'd0 : 3'd1;
    end else begin
      shape_ok = (bandwidth <= 3'd4) && (mode <= 2'd2)
               && ((mcs == 4'd0) || (mcs == 4'd1) || (mcs == 4'd3) || (mcs == 4'd15));
      dcm_ok = !dcm;
      if (mode == 2'd0) begin
        case (bandwidth)
          3'd0:    top_channel = 3'd0;
          3'd1:    top_channel = 3'd1;
          3'd2:    top_channel = 3'd1;
          3'd3:    top_channel = 3'd3;
          default: top_channel = 3'd7;
        endcase
      end else if (mode == 2'd1) begin
        top_channel = 3'd0;
      end else begin
        top_channel = (bandwidth == 3'd0) ? 3'd0 : 3'd1;
      end
    end
  end

  assign header_valid = shape_ok && dcm_ok && (channel <= top_channel);
  assign header_enabled = cfg_enable && cfg_radio_en[ing_tdata[2:0]];
  assign header_forward = header_valid && header_enabled && !ing_tlast;
  assign header_ends = header_valid && header_enabled && ing_tlast;

  always_comb begin
    case (mcs)
      4'd0:    header_last_beat = 5'd3;
      4'd15:   header_last_beat = 5'd3;
      4'd1:    header_last_beat = 5'd6;
      4'd2:    header_last_beat = 5'd6;
      4'd3:    header_last_beat = 5'd12;
      4'd4:    header_last_beat = 5'd12;
      default: header_last_beat = 5'd19;
    endcase
  end

  // handshake
  assign output_free = !ib_valid || ib_ready;
  // the reset holds only the port, since every register that a beat taken in reset
  // would change is cleared at the same edge
  assign beat_ready = core_ready && !replay && output_free;
  assign ing_tready = beat_ready && !rst;
  assign accept = ing_tvalid && beat_ready;
  assign header_beat = accept && ing_tuser;
  assign payload_beat = accept && !ing_tuser;

  // a header that cuts a packet short needs two transfers, the drop and then
  // itself, so it waits one or more cycles in the output register
  assign early = header_beat && (state == OPEN);
  assign replay_done = replay && output_free;

  // payload length
  assign end_expected = (beat == last_beat);
  assign short_packet = ing_tlast && !end_expected;
  assign long_packet = !ing_tlast && end_expected;
  assign good_end = ing_tlast && end_expected;

  // output selection
  always_comb begin
    load = 1'b0;
    load_kind = KIND_HEADER;
    if (replay_done) begin
      load = replay_forward;
    end else if (header_beat) begin
      if (early) begin
        load = 1'b1;
        load_kind = KIND_DROP;
      end else begin
        // a valid header with ing_tlast ends its packet at once: the drop tells the
        // combiner, whose open copy sum it discards
        load = header_forward || header_ends;
        load_kind = header_ends ? KIND_DROP : KIND_HEADER;
      end
    end else if (payload_beat && (state == OPEN)) begin
      load = 1'b1;
      if (short_packet || long_packet)
        load_kind = KIND_DROP;
      else if (good_end)
        load_kind = KIND_LAST;
      else
        load_kind = KIND_PAYLOAD;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      beat <= '0;
      last_beat <= '0;
    end else if (header_beat) begin
      beat <= '0;
      last_beat <= header_last_beat;
      if (!header_valid || !header_enabled)
        state <= DISCARD;
      else if (ing_tlast)
        state <= IDLE;
      else
        state <= OPEN;
    end else if (payload_beat) begin
      if (state == IDLE) begin
        state <= STRAY;
      end else if (state == OPEN) begin
        if (ing_tlast || end_expected)
          state <= IDLE;
        else
          beat <= beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay <= 1'b0;
      replay_forward <= 1'b0;
      replay_hdr_err <= 1'b0;
      replay_disabled <= 1'b0;
      replay_len_err <= 1'b0;
    end else if (early) begin
      replay <= 1'b1;
      replay_forward <= header_forward;
      replay_hdr_err <= !header_valid;
      replay_disabled <= header_valid && !header_enabled;
      replay_len_err <= header_valid && header_enabled && ing_tlast;
    end else if (replay_done) begin
      replay <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      ib_valid <= 1'b0;
    else if (load)
      ib_valid <= 1'b1;
    else if (ib_ready)
      ib_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ib_kind <= load_kind;
      ib_beat <= beat;
    end
    // a payload beat is loaded exactly in OPEN, since no beat is taken during a replay.
    // written without load, so that the data enable does not wait on the header check
    if (header_beat || (payload_beat && (state == OPEN)))
      ib_data <= ing_tdata;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_accepted <= 1'b0;
      ev_hdr_err <= 1'b0;
      ev_len_err <= 1'b0;
      ev_disabled <= 1'b0;
    end else begin
      ev_accepted <= payload_beat && (state == OPEN) && good_end;
      ev_disabled <= (header_beat && !early && header_valid && !header_enabled)
                   || (replay_done && replay_disabled);
      ev_hdr_err <= (header_beat && !early && !header_valid)
                  || (replay_done && replay_hdr_err);
      ev_len_err <= early
                  || (header_beat && !early && header_ends)
                  || (payload_beat && (state == IDLE))
                  || (payload_beat && (state == OPEN) && (short_packet || long_packet))
                  || (replay_done && replay_len_err);
    end
  end

endmodule
