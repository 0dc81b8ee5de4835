// Matrix array: six INT8 features by CHANNELS_PER_CYCLE channels of multiply-accumulate.
// A point's features are held for 16/C cycles while the channel groups pass in turn, each
// group through weight select, products, two partial sums and the final sum with its bias.
module pfe_matrix_array #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [15:0][47:0]                    weights,
  input  logic [15:0][15:0]                    biases,

  input  logic                                 feature_valid,
  input  logic [47:0]                          features,
  input  logic                                 feature_first,
  input  logic                                 feature_last,

  output logic                                 sum_valid,
  output logic [3:0]                           sum_group,
  output logic                                 sum_first,
  output logic                                 sum_last,
  output logic [CHANNELS_PER_CYCLE-1:0][18:0]  sums
);

  localparam int C = CHANNELS_PER_CYCLE;
  localparam int GROUPS = (16 + C - 1) / C;

  logic                   group_load;
  logic [3:0]             group_next;
  logic [C-1:0][47:0]     group_weights;
  logic [C-1:0][15:0]     group_biases;

  logic                   select_valid;
  logic [3:0]             select_group;
  logic                   select_first;
  logic                   select_last;
  logic [47:0]            select_features;
  logic [C-1:0][47:0]     select_weights;
  logic [C-1:0][15:0]     select_biases;

  logic                   product_valid;
  logic [3:0]             product_group;
  logic                   product_first;
  logic                   product_last;
  logic [C-1:0][5:0][15:0] products;
  logic [C-1:0][15:0]     product_biases;

  logic                   partial_valid;
  logic [3:0]             partial_group;
  logic                   partial_first;
  logic                   partial_last;
  logic [C-1:0][17:0]     partial_low;
  logic [C-1:0][17:0]     partial_high;
  logic [C-1:0][15:0]     partial_biases;

  function automatic logic [17:0] widen_product(input logic [15:0] product);
    return {{2{product[15]}}, product};
  endfunction

  // group sequence: a new point starts at group 0
  always_comb begin
    group_load = 1'b0;
    group_next = '0;
    if (feature_valid) begin
      group_load = 1'b1;
    end else if (select_valid && select_group != 4'(GROUPS - 1)) begin
      group_load = 1'b1;
      group_next = select_group + 4'd1;
    end
  end

  // weights and biases of the next group, zero for channels past 15
  always_comb begin
    for (int lane = 0; lane < C; lane++) begin
      group_weights[lane] = '0;
      group_biases[lane] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_next == 4'(group) && group * C + lane < 16) begin
          group_weights[lane] = weights[(group * C + lane) % 16];
          group_biases[lane] = biases[(group * C + lane) % 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      select_valid <= group_load;
      product_valid <= select_valid;
      partial_valid <= product_valid;
      sum_valid <= partial_valid;
    end
  end

  // weight select
  always_ff @(posedge clk) begin
    if (group_load) begin
      select_group <= group_next;
      select_weights <= group_weights;
      select_biases <= group_biases;
    end
    if (feature_valid) begin
      select_features <= features;
      select_first <= feature_first;
      select_last <= feature_last;
    end
  end

  // group flags through the stages
  always_ff @(posedge clk) begin
    if (select_valid) begin
      product_group <= select_group;
      product_first <= select_first;
      product_last <= select_last;
      product_biases <= select_biases;
    end
    if (product_valid) begin
      partial_group <= product_group;
      partial_first <= product_first;
      partial_last <= product_last;
      partial_biases <= product_biases;
    end
    if (partial_valid) begin
      sum_group <= partial_group;
      sum_first <= partial_first;
      sum_last <= partial_last;
    end
  end

  for (genvar lane = 0; lane < C; lane++) begin : g_lane

    // products
    for (genvar feature = 0; feature < 6; feature++) begin : g_feature
      always_ff @(posedge clk) begin
        if (select_valid) begin
          products[lane][feature] <= $signed(select_weights[lane][8*feature +: 8])
                                     * $signed(select_features[8*feature +: 8]);
        end
      end
    end

    // partial sums
    always_ff @(posedge clk) begin
      if (product_valid) begin
        partial_low[lane] <= widen_product(products[lane][0]) + widen_product(products[lane][1])
                             + widen_product(products[lane][2]);
        partial_high[lane] <= widen_product(products[lane][3]) + widen_product(products[lane][4])
                              + widen_product(products[lane][5]);
      end
    end

    // sum with bias
    always_ff @(posedge clk) begin
      if (partial_valid) begin
        sums[lane] <= {partial_low[lane][17], partial_low[lane]}
                      + {partial_high[lane][17], partial_high[lane]}
                      + {{3{partial_biases[lane][15]}}, partial_biases[lane]};
      end
    end

  end

endmodule
