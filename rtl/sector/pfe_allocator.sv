// Free-pillar bitmap with a precomputed lowest free pillar.
// The search runs in two register stages: the first finds the lowest free pillar inside each
// group of 16 from the bitmap as it will be after this cycle's update, the second picks the
// lowest group. next_free is therefore correct two cycles after an allocation or a free, which
// the scatter's two-cycle point interval allows for.
module pfe_allocator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,
  input  logic       free_enable,
  input  logic [7:0] free_pillar,
  output logic [7:0] next_free,
  output logic       any_free
);

  logic [255:0]      free_map;
  logic [255:0]      free_map_next;
  logic [15:0]       group_free;
  logic [15:0][3:0]  group_lowest;
  logic [3:0]        lowest_group;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd15;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  // bitmap update
  always_comb begin
    free_map_next = free_map;
    if (allocate) begin
      free_map_next[next_free] = 1'b0;
    end
    if (free_enable) begin
      free_map_next[free_pillar] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= free_map_next;
    end
  end

  // search, stage 1: within each group
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] <= |free_map_next[16*group +: 16];
      group_lowest[group] <= lowest_set(free_map_next[16*group +: 16]);
    end
  end

  // search, stage 2: lowest group
  assign lowest_group = lowest_set(group_free);

  always_ff @(posedge clk) begin
    next_free <= {lowest_group, group_lowest[lowest_group]};
    any_free <= |group_free;
  end

endmodule
