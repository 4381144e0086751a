module sigx_softbuf #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    cb_valid,
  output logic                    cb_ready,
  input  logic [63:0]             cb_hdr,
  input  logic [95:0]             cb_steps,
  input  logic [3:0]              cb_count,
  input  logic                    cb_first,
  input  logic                    cb_last,
  input  logic [NUM_DECODERS-1:0] dec_ready,
  output logic [NUM_DECODERS-1:0] dec_start,
  output logic [6:0]              dec_len,
  output logic [383:0]            row_bus,
  output logic [NUM_DECODERS-1:0] row_load,
  input  logic [NUM_DECODERS-1:0] row_req,
  output logic                    dsp_valid,
  output logic [2:0]              dsp_dec,
  output logic [61:0]             dsp_meta,
  input  logic                    dsp_space,
  input  logic                    uc_valid,
  input  logic [5:0]              uc_queue,
  input  logic                    uc_invalid,
  input  logic [6:0]              uc_count,
  output logic                    ev_seq_drop,
  output logic                    ev_unfinished,
  output logic [7:0]              free_slots
);

  logic [5:0]   header_queue;
  logic [5:0]   header_next_queue;
  logic [63:0]  header_next_select;
  logic         header_load;
  logic         stage_load;
  logic         header_known;
  logic [6:0]   header_blocks;
  logic         header_odd;
  logic [5:0]   fill_queue;
  logic [5:0]   fill_next_queue;
  logic         fill_load;
  logic         fill_known;
  logic [6:0]   fill_blocks;
  logic         fill_odd;
  logic [5:0]   head_queue;
  logic [63:0]  head_select;
  logic [6:0]   head_blocks;
  logic         head_odd;
  logic [63:0]  count_valid;
  logic [63:0]  count_waiting;
  logic [63:0]  touch_pending;
  logic         touch_taken;
  logic [5:0]   touch_queue;
  logic         common_pushed;
  logic         ppdu_started;
  logic [5:0]   ppdu_queue;

  logic         spare_valid;
  logic [6:0]   spare_slot;
  logic         spare_take;
  logic         fill_free;
  logic [6:0]   fill_free_slot;
  logic         head_free;
  logic [6:0]   head_free_slot;
  logic         read_free;
  logic [6:0]   read_free_slot;

  logic         push_valid;
  logic [5:0]   push_queue;
  logic [63:0]  push_select;
  logic [6:0]   push_slot;
  logic [6:0]   push_length;
  logic [2:0]   push_class;

  logic         request_valid;
  logic [5:0]   request_queue;
  logic         request_minus_one;
  logic [6:0]   request_slot;

  logic         write_load;
  logic [7:0]   write_address;
  logic [383:0] write_payload;
  logic [54:0]  write_meta;
  logic         write_free;
  logic         merge_request;
  logic [7:0]   merge_address;
  logic         merge_grant;
  logic         merge_ready;

  logic         first_request;
  logic [6:0]   first_slot;
  logic [6:0]   first_listed_slot;
  logic [2:0]   first_decoder;
  logic         first_direct;
  logic         first_last;
  logic         start_valid;
  logic [2:0]   start_decoder;
  logic [6:0]   start_slot;
  logic [6:0]   start_length;

  logic         fill_unfinished;
  logic         head_unfinished;
  logic [1:0]   unfinished_backlog;
  logic [2:0]   unfinished_total;

  sigx_softbuf_fill fill (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cb_valid           (cb_valid),
    .cb_ready           (cb_ready),
    .cb_hdr             (cb_hdr),
    .cb_steps           (cb_steps),
    .cb_count           (cb_count),
    .cb_first           (cb_first),
    .cb_last            (cb_last),
    .header_queue       (header_queue),
    .header_next_queue  (header_next_queue),
    .header_next_select (header_next_select),
    .header_load        (header_load),
    .stage_load         (stage_load),
    .header_known       (header_known),
    .header_blocks      (header_blocks),
    .header_odd         (header_odd),
    .fill_queue         (fill_queue),
    .fill_next_queue    (fill_next_queue),
    .fill_load          (fill_load),
    .fill_known         (fill_known),
    .fill_blocks        (fill_blocks),
    .fill_odd           (fill_odd),
    .touch_pending      (touch_pending),
    .touch_taken        (touch_taken),
    .touch_queue        (touch_queue),
    .common_pushed      (common_pushed),
    .ppdu_started       (ppdu_started),
    .ppdu_queue         (ppdu_queue),
    .spare_valid        (spare_valid),
    .spare_slot         (spare_slot),
    .spare_take         (spare_take),
    .slot_free          (fill_free),
    .slot_free_slot     (fill_free_slot),
    .push_valid         (push_valid),
    .push_queue         (push_queue),
    .push_select        (push_select),
    .push_slot          (push_slot),
    .push_length        (push_length),
    .push_class         (push_class),
    .seq_drop           (ev_seq_drop),
    .unfinished         (fill_unfinished),
    .write_load         (write_load),
    .write_address      (write_address),
    .write_payload      (write_payload),
    .write_meta         (write_meta),
    .write_free         (write_free),
    .merge_request      (merge_request),
    .merge_address      (merge_address),
    .merge_grant        (merge_grant),
    .merge_ready        (merge_ready),
    .row_bus            (row_bus)
  );

  sigx_softbuf_count count (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .uc_valid           (uc_valid),
    .uc_queue           (uc_queue),
    .uc_invalid         (uc_invalid),
    .uc_count           (uc_count),
    .request_valid      (request_valid),
    .request_queue      (request_queue),
    .request_minus_one  (request_minus_one),
    .request_slot       (request_slot),
    .common_pushed      (common_pushed),
    .common_queue       (push_queue),
    .common_slot        (push_slot),
    .ppdu_started       (ppdu_started),
    .ppdu_queue         (ppdu_queue),
    .touch_taken        (touch_taken),
    .touch_queue        (touch_queue),
    .count_valid        (count_valid),
    .count_waiting      (count_waiting),
    .touch_pending      (touch_pending),
    .header_queue       (header_queue),
    .header_next_queue  (header_next_queue),
    .header_next_select (header_next_select),
    .header_load        (header_load),
    .stage_load         (stage_load),
    .header_known       (header_known),
    .header_blocks      (header_blocks),
    .header_odd         (header_odd),
    .fill_queue         (fill_queue),
    .fill_next_queue    (fill_next_queue),
    .fill_load          (fill_load),
    .fill_known         (fill_known),
    .fill_blocks        (fill_blocks),
    .fill_odd           (fill_odd),
    .head_queue         (head_queue),
    .head_select        (head_select),
    .head_blocks        (head_blocks),
    .head_odd           (head_odd)
  );

  sigx_softbuf_pool pool (
    .clk            (clk),
    .rst            (rst),
    .take           (spare_take),
    .spare_valid    (spare_valid),
    .spare_slot     (spare_slot),
    .read_free      (read_free),
    .read_free_slot (read_free_slot),
    .head_free      (head_free),
    .head_free_slot (head_free_slot),
    .fill_free      (fill_free),
    .fill_free_slot (fill_free_slot),
    .free_slots     (free_slots)
  );

  sigx_softbuf_dispatch #(
    .NUM_DECODERS (NUM_DECODERS)
  ) dispatch (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_queue        (push_queue),
    .push_select       (push_select),
    .push_slot         (push_slot),
    .push_length       (push_length),
    .push_class        (push_class),
    .count_valid       (count_valid),
    .count_waiting     (count_waiting),
    .head_queue        (head_queue),
    .head_select       (head_select),
    .head_blocks       (head_blocks),
    .head_odd          (head_odd),
    .request_valid     (request_valid),
    .request_queue     (request_queue),
    .request_minus_one (request_minus_one),
    .request_slot      (request_slot),
    .dec_ready         (dec_ready),
    .dec_start         (dec_start),
    .dec_len           (dec_len),
    .dsp_space         (dsp_space),
    .dsp_valid         (dsp_valid),
    .first_request     (first_request),
    .first_slot        (first_slot),
    .first_listed_slot (first_listed_slot),
    .first_decoder     (first_decoder),
    .first_direct      (first_direct),
    .first_last        (first_last),
    .start_valid       (start_valid),
    .start_decoder     (start_decoder),
    .start_slot        (start_slot),
    .start_length      (start_length),
    .head_free         (head_free),
    .head_free_slot    (head_free_slot),
    .unfinished        (head_unfinished)
  );

  sigx_softbuf_port #(
    .NUM_DECODERS (NUM_DECODERS)
  ) port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .write_load        (write_load),
    .write_address     (write_address),
    .write_payload     (write_payload),
    .write_meta        (write_meta),
    .write_free        (write_free),
    .merge_request     (merge_request),
    .merge_address     (merge_address),
    .merge_grant       (merge_grant),
    .merge_ready       (merge_ready),
    .first_request     (first_request),
    .first_slot        (first_slot),
    .first_listed_slot (first_listed_slot),
    .push_slot         (push_slot),
    .first_decoder     (first_decoder),
    .first_direct      (first_direct),
    .first_last        (first_last),
    .start_valid       (start_valid),
    .start_decoder     (start_decoder),
    .start_slot        (start_slot),
    .start_length      (start_length),
    .row_req           (row_req),
    .row_bus           (row_bus),
    .row_load          (row_load),
    .dsp_valid         (dsp_valid),
    .dsp_dec           (dsp_dec),
    .dsp_meta          (dsp_meta),
    .read_free         (read_free),
    .read_free_slot    (read_free_slot)
  );

  // both sides can drop a block in one cycle, so the event is spread over cycles
  assign unfinished_total = 3'(unfinished_backlog) + 3'(fill_unfinished) + 3'(head_unfinished);

  always_ff @(posedge clk) begin
    if (rst) begin
      unfinished_backlog <= 2'd0;
      ev_unfinished <= 1'b0;
    end else begin
      ev_unfinished <= unfinished_total != 3'd0;
      unfinished_backlog <= unfinished_total == 3'd0 ? 2'd0 : 2'(unfinished_total - 3'd1);
    end
  end

`ifndef SYNTHESIS
  initial begin
    decoder_count: assert (NUM_DECODERS >= 3 && NUM_DECODERS <= 6);
  end
`endif

endmodule
