module sigx_lanes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  sigx_tb bench ();

  // the combiner's output register takes fresh random values in the lanes at and above
  // cb_count after every edge at which a short chunk is held, so the soft-bit buffer reads
  // them at the next edge; +lanes_visible puts them in the last valid lane instead, which
  // must fail the run
  bit          visible = 0;
  logic [31:0] seed = 32'h3c6ef372;
  int          forced_lanes = 0;
  int          short_chunks [int];

  function automatic int symbol_steps(logic [63:0] header);
    logic       eht = header[3];
    logic [3:0] mcs = header[22:19];
    logic       dual = header[23] || (eht && mcs == 4'd15);
    case (mcs)
      4'd0, 4'd15: return dual ? 13 : 26;
      4'd1: return dual ? 26 : 52;
      4'd2: return 78;
      4'd3: return dual ? 52 : 104;
      4'd4: return dual ? 78 : 156;
      default: return 208;
    endcase
  endfunction

  initial visible = $test$plusargs("lanes_visible");

  always @(negedge bench.core_clk) begin
    int count;
    if (bench.dut.u_combine.cb_valid === 1 && bench.dut.u_combine.cb_count < 4'd8) begin
      count = int'(bench.dut.u_combine.cb_count);
      for (int lane = 0; lane < 8; lane++)
        if (visible ? lane == count - 1 : lane >= count) begin
          seed ^= seed << 13;
          seed ^= seed >> 17;
          seed ^= seed << 5;
          bench.dut.u_combine.cb_steps[12 * lane +: 12] = seed[11:0];
          forced_lanes++;
        end
    end
  end

  // short chunks taken by the buffer, by the symbol's steps
  always @(posedge bench.core_clk)
    if (bench.dut.u_combine.cb_valid === 1 && bench.dut.u_combine.cb_ready === 1 && bench.dut.u_combine.cb_count < 4'd8)
      short_chunks[symbol_steps(bench.dut.u_combine.cb_hdr)]++;

  final begin
    foreach (short_chunks[steps])
      $display("LANES %0d-step symbols: %0d short chunks", steps, short_chunks[steps]);
    if (visible)
      $display("LANES %0d lanes forced below cb_count", forced_lanes);
    else
      $display("LANES %0d lanes forced", forced_lanes);
  end
endmodule
