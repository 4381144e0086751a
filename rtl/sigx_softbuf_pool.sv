module sigx_softbuf_pool (
  input  logic       clk,
  input  logic       rst,
  input  logic       take,
  output logic       spare_valid,
  output logic [6:0] spare_slot,
  input  logic       read_free,
  input  logic [6:0] read_free_slot,
  input  logic       head_free,
  input  logic [6:0] head_free_slot,
  input  logic       fill_free,
  input  logic [6:0] fill_free_slot,
  output logic [7:0] free_slots
);

  logic [127:0] free_map;
  logic [127:0] returned;
  logic [15:0]  group_any;
  logic [3:0]   group;
  logic [7:0]   group_bits;
  logic [2:0]   member;
  logic         found;
  logic         candidate_valid;
  logic [6:0]   candidate;
  logic [127:0] candidate_select;
  logic         move;
  logic         took;
  logic [1:0]   returned_count;

  // lowest free slot, eight-slot groups first
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[8 * g +: 8];
    end
    group = lowest_of_sixteen(group_any);
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | (free_map[8 * g +: 8] & {8{group == 4'(g)}});
    end
    member = lowest_of_eight(group_bits);
    found = |group_any;
  end

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] value;
    if (|bits[3:0]) begin
      value[2] = 1'b0;
      value[1] = !(|bits[1:0]);
      value[0] = (|bits[1:0]) ? !bits[0] : !bits[2];
    end else begin
      value[2] = 1'b1;
      value[1] = !(|bits[5:4]);
      value[0] = (|bits[5:4]) ? !bits[4] : !bits[6];
    end
    return value;
  endfunction

  function automatic logic [3:0] lowest_of_sixteen(input logic [15:0] bits);
    logic [3:0] value;
    if (|bits[7:0]) begin
      value = {1'b0, lowest_of_eight(bits[7:0])};
    end else begin
      value = {1'b1, lowest_of_eight(bits[15:8])};
    end
    return value;
  endfunction

  // the candidate moves into the spare register; the search skips a cycle so it sees the cleared bit
  assign move = candidate_valid && (!spare_valid || take);

  // the candidate is decoded from its register, so the late take clears its bit at the last gate
  always_comb begin
    for (int n = 0; n < 128; n++) begin
      candidate_select[n] = candidate == 7'(n);
    end
  end

  always_comb begin
    for (int n = 0; n < 128; n++) begin
      returned[n] = (read_free && read_free_slot == 7'(n)) || (head_free && head_free_slot == 7'(n)) || (fill_free && fill_free_slot == 7'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      spare_valid <= 1'b0;
      candidate_valid <= 1'b0;
      took <= 1'b0;
      returned_count <= 2'd0;
      free_slots <= 8'd128;
    end else begin
      free_map <= (free_map | returned) & ~(candidate_select & {128{move}});
      candidate_valid <= found && !move;
      if (move) begin
        spare_valid <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b0;
      end
      took <= take;
      returned_count <= 2'(read_free) + 2'(head_free) + 2'(fill_free);
      free_slots <= free_slots + 8'(returned_count) - 8'(took);
    end
    candidate <= {group, member};
    if (move) begin
      spare_slot <= candidate;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      take_needs_spare: assert (!take || spare_valid);
      no_double_free: assert ((returned & free_map) == '0);
      no_spare_free: assert (!spare_valid || !returned[spare_slot]);
      no_candidate_free: assert (!candidate_valid || !returned[candidate]);
    end
  end
`endif

endmodule
