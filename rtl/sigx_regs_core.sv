module sigx_regs_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         req_sync,
  output logic         ack,
  input  logic [9:0]   held_config,
  output logic [184:0] snapshot,
  input  logic [10:0]  events,
  input  logic [7:0]   free_slots,
  output logic         cfg_enable,
  output logic         cfg_crc_records,
  output logic [7:0]   cfg_radio_en,
  output logic         core_ready
);

  // the fabric may still act on an acknowledge given just before a core reset,
  // so a request seen high through reset is answered only after SETTLE cycles,
  // when that copy has finished
  localparam int SETTLE = 31;

  logic [4:0]  settle_count;
  logic        capture;
  logic [10:0] event_seen;
  logic [15:0] counter [11];

  // handshake response
  assign capture = (settle_count == '0) & ~ack & req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      settle_count <= 5'(SETTLE);
    end else if (settle_count != '0) begin
      if (req_sync)
        settle_count <= settle_count - 1'b1;
      else
        settle_count <= '0;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (~req_sync) begin
      ack <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_crc_records <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_radio_en <= '0;
      core_ready <= 1'b0;
    end else if (capture) begin
      cfg_crc_records <= held_config[9];
      cfg_enable <= held_config[8];
      cfg_radio_en <= held_config[7:0];
      core_ready <= 1'b1;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst)
      event_seen <= '0;
    else
      event_seen <= events;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 11; i++) begin
      if (rst)
        counter[i] <= '0;
      else if (event_seen[i])
        counter[i] <= counter[i] + 1'b1;
    end
  end

  // snapshot, held until the next capture and kept through a core reset
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot[184] <= core_ready;
      snapshot[183:176] <= free_slots;
      for (int i = 0; i < 11; i++)
        snapshot[16*i +: 16] <= counter[i];
    end
  end

endmodule
