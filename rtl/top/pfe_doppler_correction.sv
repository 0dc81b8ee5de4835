// Doppler correction: D' = sat12(D + floor(v * COS[a] / 2^14)) for detections.
// Adding D * 2^14 below the shift gives the same floor, so the product and D
// are summed as one carry-save tree of nine rows: eight radix-4 Booth partial
// products of v, their negation ones merged with the D row. Stages: table lookup,
// Booth recoding with the partial products and the tree, a carry-select add of
// the two rows, and saturation. Other words pass unchanged with the same latency.
module pfe_doppler_correction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [63:0] in_word,
  input  logic [15:0] in_velocity,
  output logic        out_valid,
  output logic [63:0] out_word
);

  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 4;
  localparam int WIDTH = 31;

  // rows left after each carry-save level: 9, 6, 4, 3, 2
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic                   datapath_clk;
  logic [14:0]            cosine;
  logic [15:0]            multiplier;
  logic [DIGITS-1:0]      digit_one;
  logic [DIGITS-1:0]      digit_two;
  logic [DIGITS-1:0]      digit_negative;
  logic                   lookup_valid;
  logic [63:0]            lookup_word;
  logic [15:0]            lookup_velocity;
  logic [14:0]            lookup_cosine;
  logic [WIDTH-1:0]       single;
  logic [WIDTH-1:0]       double;
  logic [WIDTH-1:0]       tree [LEVELS+1][ROWS] /* verilator split_var */;
  logic                   reduce_valid;
  logic [63:0]            reduce_word;
  logic [WIDTH-1:0]       reduce_sum;
  logic [WIDTH-1:0]       reduce_carry;
  logic                   low_carry;
  logic                   add_valid;
  logic [63:0]            add_word;
  logic                   add_carry;
  logic [16:0]            add_high;
  logic [16:0]            add_high_plus_one;
  logic [16:0]            total;
  logic [11:0]            corrected;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      reduce_valid <= 1'b0;
      add_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      reduce_valid <= lookup_valid;
      add_valid <= reduce_valid;
      out_valid <= add_valid;
    end
  end

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || lookup_valid || reduce_valid || add_valid),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // cosine lookup
  pfe_cosine_table u_cosine_table (
    .azimuth (in_word[55:48]),
    .cosine  (cosine)
  );

  always_ff @(posedge datapath_clk) begin
    lookup_word <= in_word;
    lookup_velocity <= in_velocity;
    lookup_cosine <= cosine;
  end

  // Booth recoding
  // COS[a] is at most 16384, so the top digit is never negative.
  assign multiplier = {1'b0, lookup_cosine};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*digit+1];
    assign middle = multiplier[2*digit];
    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = multiplier[2*digit-1];
    end
    assign digit_one[digit] = middle ^ low;
    assign digit_two[digit] = (high && !middle && !low) || (!high && middle && low);
    assign digit_negative[digit] = high && !(middle && low);
  end

  // partial products
  assign single = WIDTH'($signed(lookup_velocity));
  assign double = {single[WIDTH-2:0], 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_product
    logic [WIDTH-1:0] magnitude;

    assign magnitude = ({WIDTH{digit_one[digit]}} & single) | ({WIDTH{digit_two[digit]}} & double);
    assign tree[0][digit] = (magnitude ^ {WIDTH{digit_negative[digit]}}) << (2 * digit);
  end

  // D * 2^14 with the negation ones at bits 0, 2, ..., 12
  assign tree[0][DIGITS] = {
    {5{lookup_word[23]}}, lookup_word[23:12],
    1'b0, digit_negative[6], 1'b0, digit_negative[5], 1'b0, digit_negative[4], 1'b0, digit_negative[3],
    1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]
  };

  // carry-save tree, three rows into two per group
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign tree[level+1][rest-GROUPS] = tree[level][rest];
    end
  end

  always_ff @(posedge datapath_clk) begin
    reduce_word <= lookup_word;
    reduce_sum <= tree[LEVELS][0];
    reduce_carry <= tree[LEVELS][1];
  end

  // carry-select add: bits 13:0 give only the carry into bit 14
  assign low_carry = 1'((15'(reduce_sum[13:0]) + 15'(reduce_carry[13:0])) >> 14);

  always_ff @(posedge datapath_clk) begin
    add_word <= reduce_word;
    add_carry <= low_carry;
    add_high <= reduce_sum[30:14] + reduce_carry[30:14];
    add_high_plus_one <= reduce_sum[30:14] + reduce_carry[30:14] + 17'd1;
  end

  // saturate to 12 bits
  assign total = add_carry ? add_high_plus_one : add_high;

  always_comb begin
    if (total[16:11] == {6{total[16]}}) begin
      corrected = total[11:0];
    end else if (total[16]) begin
      corrected = 12'h800;
    end else begin
      corrected = 12'h7ff;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (add_word[63:62] == 2'b00) begin
      out_word <= {add_word[63:24], corrected, add_word[11:0]};
    end else begin
      out_word <= add_word;
    end
  end

endmodule
