module sigx_rumap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_crc_records,
  input  logic         pf_valid,
  output logic         pf_ready,
  input  logic [61:0]  pf_meta,
  input  logic         pf_crc_ok,
  input  logic [71:0]  pf_ru,
  input  logic         pf_center,
  input  logic [2:0]   pf_nonofdma,
  input  logic [21:0]  pf_user0,
  input  logic [21:0]  pf_user1,
  input  logic [1:0]   pf_users,
  output logic         uc_valid,
  output logic [5:0]   uc_queue,
  output logic         uc_invalid,
  output logic [6:0]   uc_count,
  output logic         rm_valid,
  input  logic         rm_ready,
  output logic [127:0] rm_data,
  output logic         rm_last,
  output logic         ev_crc_common
);

  localparam logic [7:0] UNRESOLVED = 8'd63;
  localparam logic [7:0] FIRST_FAILED = 8'd62;

  logic             take;
  logic             advance;
  logic             s1_final;
  logic             pf_format;
  logic [1:0]       pf_kind;
  logic             context_write_low;
  logic             context_write_high;
  logic [63:0]      context_read;
  logic [63:0]      context_merged;
  logic             s1_clk;
  logic             s2_clk;
  logic             s3_clk;
  logic             s4_clk;

  logic             s1_valid;
  logic             s1_second;
  logic [61:7]      s1_meta;
  logic             s1_crc_ok;
  logic             s1_pair;
  logic [21:0]      s1_user0;
  logic [21:0]      s1_user1;
  logic [63:0]      s1_context;

  logic             format;
  logic [2:0]       bw;
  logic [1:0]       mode;
  logic             odd_channel;
  logic [1:0]       kind;
  logic             ofdma;
  logic [3:0]       slot_limit;
  logic [7:0]       slot_used;
  logic [7:0]       slot_stored [8];
  wire  [4:0]       slot_count [8];
  wire  [7:0]       slot_reserved;
  logic [3:0]       full_total;
  logic [4:0]       full_count;
  logic [2:0]       full_offset;
  logic [7:0][4:0]  entry_count;
  logic             center;
  logic             center_low;
  logic             center_high;
  logic             common;
  logic             common_end;
  logic             first_of_two;
  logic             first_failed;
  logic             unresolved;
  logic             common_failed;
  logic             map_invalid;
  logic             wants_record;
  logic [6:0]       user_index;

  logic             s2_valid;
  logic [43:0]      s2_header;
  logic             s2_crc_ok;
  logic [6:0]       s2_user_index;
  logic [21:0]      s2_user_field;
  logic             s2_format;
  logic [63:0]      s2_context;
  logic [3:0][4:0]  s2_count_even;
  logic [3:0][5:0]  s2_pair_count;
  logic             s2_center_low;
  logic             s2_center_high;
  logic             s2_full;
  logic [2:0]       s2_full_users;
  logic [2:0]       s2_full_offset;
  logic             s2_wants_record;
  logic             s2_lost;
  logic             s2_count_return;
  logic             s2_failed;
  logic             s2_invalid;

  logic             center_any;
  logic [6:0]       entry_end [10];
  logic [7:0]       entry_rest [10];
  logic [9:0]       entry_reached;
  logic [9:0]       entry_select;
  logic [7:0]       slot_select;
  wire  [7:0]       slot_code [8];
  wire  [7:0]       slot_mru;
  logic [2:0]       selected_slot;
  logic [7:0]       selected_code;
  logic             selected_mru;
  logic [4:0]       selected_offset;
  logic             beyond;
  logic             last_field;

  logic             s3_valid;
  logic [43:0]      s3_header;
  logic             s3_crc_ok;
  logic [6:0]       s3_user_index;
  logic [21:0]      s3_user_field;
  logic [7:0]       s3_code;
  logic             s3_mru;
  logic [4:0]       s3_offset;
  logic [2:0]       s3_slot;
  logic             s3_is_center;
  logic             s3_upper_center;
  logic             s3_full;
  logic [2:0]       s3_full_users;
  logic [2:0]       s3_full_offset;
  logic             s3_lost;
  logic             s3_record;
  logic             s3_last;
  logic             s3_count_return;
  logic             s3_failed;
  logic             s3_invalid;
  logic [6:0]       s3_count;

  logic [2:0]       record_bw;
  logic [3:0]       subchannel;
  logic [2:0]       table_size;
  logic [3:0]       table_position;
  logic [2:0]       table_mimo_position;
  logic [2:0]       table_mimo_users;
  logic [3:0]       mru_size;
  logic [3:0]       mru_position;
  logic [2:0]       mru_mimo_position;
  logic [2:0]       mru_mimo_users;
  logic [3:0]       ru_position;
  logic [3:0]       ru_size;
  logic [7:0]       ru_base;
  logic [7:0]       ru_index;
  logic [2:0]       mimo_position;
  logic [2:0]       mimo_users;
  logic [104:0]     record;

  logic [104:0]     s4_record;
  logic [6:0]       s4_count;

  // codes 31 and 56 to 63 are reserved, and 256 and up (2x996+484 and
  // reserved) are not resolved
  function automatic logic [7:0] eht_stored(input logic [8:0] code);
    if (code[8] || code == 9'd31 || code[7:3] == 5'b00111)
      return UNRESOLVED;
    return code[7:0];
  endfunction

  // block intake
  assign pf_format = pf_meta[55];
  assign pf_kind = pf_meta[14:13];
  assign advance = ~rm_valid | rm_ready;
  assign s1_final = ~s1_pair | s1_second;
  assign pf_ready = ~s1_valid | (advance & s1_final);
  assign take = pf_valid & pf_ready;

  // a block taken as the reset comes is dropped, and must not write its context
  assign context_write_low = take & ~rst & ((pf_kind == 2'd0) | (pf_kind == 2'd3));
  assign context_write_high = take & ~rst & (pf_format ? (pf_kind == 2'd1) : (pf_kind == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst && take && pf_kind == 2'd2)
      assert (pf_users != 2'd0);
  end

  // HE keeps four 8-bit codes and the center bit in bit 32, and EHT keeps eight
  // 8-bit codes, since every resolved EHT code is below 256; non-OFDMA keeps
  // its user count in bits 2:0
  // a first EHT common block that fails its CRC leaves its own reserved code
  // in slot 0, so the second block finds the map invalid and knows the failure
  // was counted
  always_comb begin
    context_merged = '0;
    if (pf_kind == 2'd3) begin
      context_merged[2:0] = pf_nonofdma;
    end else if (!pf_format) begin
      for (int j = 0; j < 4; j++)
        context_merged[8*j +: 8] = pf_ru[9*j +: 8];
      context_merged[32] = pf_center;
    end else if (pf_kind == 2'd0) begin
      context_merged[7:0] = pf_crc_ok ? eht_stored(pf_ru[8:0]) : FIRST_FAILED;
      context_merged[15:8] = eht_stored(pf_ru[17:9]);
    end else begin
      for (int j = 0; j < 6; j++)
        context_merged[16 + 8*j +: 8] = eht_stored(pf_ru[9*j +: 9]);
    end
  end

  sigx_rumap_context u_context (
    .clk        (clk),
    .scan_en    (scan_en),
    .queue      (pf_meta[61:56]),
    .write_low  (context_write_low),
    .write_high (context_write_high),
    .write_data (context_merged),
    .read_data  (context_read)
  );

  // stage clocks
  sigx_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  sigx_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance & s1_valid),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  sigx_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance & s2_valid),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  sigx_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance & s3_valid),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  // block register, one user field out per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_second <= 1'b0;
    end else if (take) begin
      s1_valid <= 1'b1;
      s1_second <= 1'b0;
    end else if (advance & s1_valid) begin
      s1_valid <= ~s1_final;
      s1_second <= 1'b1;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_meta <= pf_meta[61:7];
    s1_crc_ok <= pf_crc_ok;
    s1_pair <= (pf_kind == 2'd2) & (pf_users == 2'd2);
    s1_user0 <= pf_user0;
    s1_user1 <= pf_user1;
    if (pf_kind == 2'd2)
      s1_context <= context_read;
    else if (pf_format && pf_kind == 2'd1)
      s1_context <= {context_merged[63:16], context_read[15:0]};
    else
      s1_context <= context_merged;
  end

  // user-field count of every subfield
  assign format = s1_meta[55];
  assign bw = s1_meta[54:52];
  assign mode = s1_meta[51:50];
  assign odd_channel = s1_meta[56];
  assign kind = s1_meta[14:13];
  assign ofdma = (mode == 2'd0);

  always_comb begin
    case (bw)
      3'd0:    slot_limit = 4'd1;
      3'd1:    slot_limit = 4'd1;
      3'd2:    slot_limit = 4'd2;
      3'd3:    slot_limit = 4'd4;
      default: slot_limit = format ? 4'd8 : 4'd4;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_used[i] = ofdma & (4'(i) < slot_limit);
      if (format || i < 4)
        slot_stored[i] = s1_context[8*i +: 8];
      else
        slot_stored[i] = 8'd0;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    // subfields 4 to 7 exist only at EHT 320 MHz
    localparam logic EHT_ONLY = (slot >= 4);

    sigx_rumap_slot u_slot (
      .format   (format | EHT_ONLY),
      .used     (slot_used[slot]),
      .stored   (slot_stored[slot]),
      .count    (slot_count[slot]),
      .reserved (slot_reserved[slot])
    );
  end

  // an unresolved code counts once per content channel, at its last common
  // block, and only when every common block passed its CRC
  assign common = (kind != 2'd2);
  assign first_of_two = format & (kind == 2'd0) & (bw >= 3'd3);
  assign first_failed = format & (kind == 2'd1) & (s1_context[7:0] == FIRST_FAILED);
  assign common_end = common & ~first_of_two;
  assign unresolved = |slot_reserved;
  assign common_failed = common & (~s1_crc_ok | (unresolved & ~first_of_two & ~first_failed));
  assign map_invalid = ~s1_crc_ok | unresolved;
  assign wants_record = ((kind == 2'd2) & (s1_crc_ok | cfg_crc_records)) | ((kind == 2'd3) & ~common_failed);

  // full-bandwidth modes: T user fields split over two content channels
  always_comb begin
    if (!format)
      full_total = 4'(s1_meta[49:47]) + 4'd1;
    else if (mode == 2'd1)
      full_total = 4'd1;
    else
      full_total = 4'(s1_context[2:0]) + 4'd1;
  end

  always_comb begin
    full_offset = 3'd0;
    if (bw == 3'd0)
      full_count = 5'(full_total);
    else if (odd_channel)
      full_count = 5'(full_total >> 1);
    else
      full_count = 5'((full_total + 4'd1) >> 1);
    if (odd_channel)
      full_offset = 3'((full_total + 4'd1) >> 1);
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      entry_count[i] = slot_count[i];
    if (!ofdma)
      entry_count[0] = full_count;
  end

  // center 26-tone RU: after subfield 0 in content channel 0 at 80 and 160 MHz,
  // after subfield 2 in content channel 1 at 160 MHz
  assign center = ~format & ofdma & s1_context[32];
  assign center_low = center & ~odd_channel & ((bw == 3'd2) | (bw == 3'd3));
  assign center_high = center & odd_channel & (bw == 3'd3);

  always_comb begin
    if (kind == 2'd3)
      user_index = 7'd0;
    else
      user_index = {s1_meta[12:7], s1_second} + 7'(format & (mode == 2'd2));
  end

  always_ff @(posedge s2_clk) begin
    s2_header <= {s1_meta[46:15], s1_meta[61:59], s1_meta[55], s1_meta[54:52], s1_meta[51:50], s1_meta[58:56]};
    s2_crc_ok <= s1_crc_ok;
    s2_user_index <= user_index;
    s2_user_field <= s1_second ? s1_user1 : s1_user0;
    s2_format <= format;
    s2_context <= s1_context;
    for (int j = 0; j < 4; j++) begin
      s2_count_even[j] <= entry_count[2*j];
      s2_pair_count[j] <= 6'(entry_count[2*j]) + 6'(entry_count[2*j+1]);
    end
    s2_center_low <= center_low;
    s2_center_high <= center_high;
    s2_full <= ~ofdma;
    s2_full_users <= 3'(full_total - 4'd1);
    s2_full_offset <= full_offset;
    s2_wants_record <= wants_record;
    s2_lost <= common_end & map_invalid;
    s2_count_return <= common_end & ~((kind == 2'd3) & (mode == 2'd1));
    s2_failed <= common_failed;
    s2_invalid <= map_invalid;
  end

  // subfield of the user field from the running counts
  assign center_any = s2_center_low | s2_center_high;

  always_comb begin
    entry_end[0] = 7'(s2_count_even[0]);
    entry_end[1] = 7'(s2_count_even[0]) + 7'(s2_center_low);
    entry_end[2] = 7'(s2_pair_count[0]) + 7'(s2_center_low);
    entry_end[3] = 7'(s2_pair_count[0]) + 7'(s2_count_even[1]) + 7'(s2_center_low);
    entry_end[4] = 7'(s2_pair_count[0]) + 7'(s2_count_even[1]) + 7'(center_any);
    entry_end[5] = 7'(s2_pair_count[0]) + 7'(s2_pair_count[1]) + 7'(center_any);
    entry_end[6] = 7'(s2_pair_count[0]) + 7'(s2_pair_count[1]) + 7'(s2_count_even[2]) + 7'(center_any);
    entry_end[7] = 7'(s2_pair_count[0]) + 7'(s2_pair_count[1]) + 7'(s2_pair_count[2]) + 7'(center_any);
    entry_end[8] = 7'(s2_pair_count[0]) + 7'(s2_pair_count[1]) + 7'(s2_pair_count[2]) + 7'(s2_count_even[3]) + 7'(center_any);
    entry_end[9] = 7'(s2_pair_count[0]) + 7'(s2_pair_count[1]) + 7'(s2_pair_count[2]) + 7'(s2_pair_count[3]) + 7'(center_any);
  end

  // entries in user-field order: subfield 0, low center, subfields 1 and 2,
  // high center, subfields 3 to 7
  always_comb begin
    for (int e = 0; e < 10; e++) begin
      entry_rest[e] = {1'b0, s2_user_index} - {1'b0, entry_end[e]};
      entry_reached[e] = ~entry_rest[e][7];
    end
    entry_select[0] = ~entry_reached[0];
    for (int e = 1; e < 10; e++)
      entry_select[e] = entry_reached[e-1] & ~entry_reached[e];
  end

  assign slot_select = {entry_select[9:5], entry_select[3:2], entry_select[0]};

  always_comb begin
    selected_offset = entry_select[0] ? s2_user_index[4:0] : 5'd0;
    for (int e = 1; e < 10; e++) begin
      if (entry_select[e])
        selected_offset = selected_offset | entry_rest[e-1][4:0];
    end
  end

  // every subfield's code is mapped beside the running counts, which keeps
  // the code table off the selection path
  for (genvar slot = 0; slot < 8; slot++) begin : g_code
    localparam logic EHT_ONLY = (slot >= 4);

    sigx_rumap_code u_code (
      .format (s2_format | EHT_ONLY),
      .stored (s2_context[8*slot +: 8]),
      .code   (slot_code[slot]),
      .mru    (slot_mru[slot])
    );
  end

  always_comb begin
    selected_code = '0;
    selected_mru = 1'b0;
    selected_slot = '0;
    for (int i = 0; i < 8; i++) begin
      if (slot_select[i]) begin
        selected_code = selected_code | slot_code[i];
        selected_mru = selected_mru | slot_mru[i];
        selected_slot = selected_slot | 3'(i);
      end
    end
  end

  assign beyond = entry_reached[9];
  assign last_field = (entry_rest[9] == 8'hFF);

  always_ff @(posedge s3_clk) begin
    s3_header <= s2_header;
    s3_crc_ok <= s2_crc_ok;
    s3_user_index <= s2_user_index;
    s3_user_field <= s2_user_field;
    s3_code <= selected_code;
    s3_mru <= selected_mru;
    s3_offset <= selected_offset;
    s3_slot <= selected_slot;
    s3_is_center <= entry_select[1] | entry_select[4];
    s3_upper_center <= s2_center_high;
    s3_full <= s2_full;
    s3_full_users <= s2_full_users;
    s3_full_offset <= s2_full_offset;
    s3_lost <= s2_lost;
    s3_record <= s2_lost | (s2_wants_record & ~beyond);
    s3_last <= s2_lost | (s2_wants_record & last_field);
    s3_count_return <= s2_count_return;
    s3_failed <= s2_failed;
    s3_invalid <= s2_invalid;
    s3_count <= s2_invalid ? 7'd0 : entry_end[9];
  end

  // RU size, RU index and MU-MIMO position
  sigx_rumap_ru u_ru (
    .code          (s3_code),
    .offset        (s3_offset),
    .size          (table_size),
    .position      (table_position),
    .mimo_position (table_mimo_position),
    .mimo_users    (table_mimo_users)
  );

  sigx_rumap_mru u_mru (
    .code          (s3_code),
    .offset        (s3_offset[2:0]),
    .size          (mru_size),
    .position      (mru_position),
    .mimo_position (mru_mimo_position),
    .mimo_users    (mru_mimo_users)
  );

  assign record_bw = s3_header[7:5];
  assign subchannel = {s3_slot, s3_header[0]};

  always_comb begin
    ru_size = s3_mru ? mru_size : {1'b0, table_size};
    ru_position = s3_mru ? mru_position : table_position;
    mimo_position = s3_mru ? mru_mimo_position : table_mimo_position;
    mimo_users = s3_mru ? mru_mimo_users : table_mimo_users;
    case (ru_size)
      4'd0:    ru_base = 8'(37 * subchannel[3:2]) + 8'(9 * subchannel[1:0]) + 8'(subchannel[1]) + 8'd1;
      4'd1:    ru_base = {2'b00, subchannel, 2'b00} + 8'd1;
      4'd2:    ru_base = {3'b000, subchannel, 1'b0} + 8'd1;
      4'd3:    ru_base = 8'(subchannel) + 8'd1;
      4'd4:    ru_base = 8'(subchannel[3:1]) + 8'd1;
      4'd5:    ru_base = 8'(subchannel[3:2]) + 8'd1;
      4'd6:    ru_base = 8'(subchannel[3]) + 8'd1;
      4'd8:    ru_base = {3'b000, subchannel, 1'b0} + 8'(subchannel) + 8'd1;
      4'd9:    ru_base = {3'b000, subchannel, 1'b0} + 8'd1;
      4'd10:   ru_base = {4'b0000, subchannel[3:2], 2'b00} + 8'd1;
      4'd11:   ru_base = {5'b00000, subchannel[3], 2'b00} + 8'd1;
      default: ru_base = 8'd1;
    endcase
    ru_index = ru_base + 8'(ru_position);
    if (s3_is_center) begin
      ru_size = 4'd0;
      ru_index = s3_upper_center ? 8'd56 : 8'd19;
      mimo_position = 3'd0;
      mimo_users = 3'd0;
    end
    if (s3_full) begin
      ru_size = 4'(record_bw) + 4'd3;
      ru_index = 8'd1;
      mimo_position = s3_full_offset + s3_user_index[2:0];
      mimo_users = s3_full_users;
    end
  end

  // record bits 127:23; a lost-common record carries only the header
  always_comb begin
    record = {s3_header, 1'b0, s3_crc_ok, s3_user_index, ru_size, ru_index, mimo_position, (mimo_users != 3'd0), mimo_users, s3_user_field[10:0], s3_user_field};
    if (s3_lost)
      record = {s3_header, 1'b1, 60'd0};
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rm_valid <= 1'b0;
      rm_last <= 1'b0;
    end else if (advance) begin
      rm_valid <= s3_valid & s3_record;
      rm_last <= s3_valid & s3_record & s3_last;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_record <= record;
    s4_count <= s3_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uc_valid <= 1'b0;
      ev_crc_common <= 1'b0;
    end else begin
      uc_valid <= advance & s3_valid & s3_count_return;
      ev_crc_common <= advance & s3_valid & s3_failed;
    end
  end

  always_ff @(posedge s4_clk)
    uc_invalid <= s3_invalid;

  assign rm_data = {s4_record, 23'd0};
  assign uc_queue = {s4_record[72:70], s4_record[63:61]};
  assign uc_count = s4_count;

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

endmodule
