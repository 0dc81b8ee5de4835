// Signed multiplier with a carry-save tree, so that a product fits in one pipeline stage.
// Each bit of b gives a partial-product row of a. The row of the sign bit is negated as its
// inverse plus one, the one being a row of its own. Layers of 3:2 compressors then reduce the
// rows to two, and one adder gives the product.
module pfe_multiplier #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;
  localparam int LAYERS = 6;

  // rows left after a layer, each group of three becoming two
  function automatic int rows_at(input int layer);
    int count;
    count = ROWS;
    for (int step = 0; step < layer; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [WIDTH-1:0]                   extended;
  logic [LAYERS:0][ROWS-1:0][WIDTH-1:0] level;

  assign extended = {{B_WIDTH{a[A_WIDTH-1]}}, a};

  // partial products
  for (genvar row = 0; row < B_WIDTH - 1; row++) begin : g_row
    assign level[0][row] = b[row] ? extended << row : '0;
  end
  assign level[0][B_WIDTH-1] = b[B_WIDTH-1] ? ~(extended << (B_WIDTH - 1)) : '0;
  assign level[0][B_WIDTH] = {{(WIDTH-1){1'b0}}, b[B_WIDTH-1]};

  // 3:2 compressor layers
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam int IN = rows_at(layer);
    localparam int GROUPS = IN / 3;
    localparam int OUT = IN - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] carry;
      assign x = level[layer][3*group];
      assign y = level[layer][3*group + 1];
      assign z = level[layer][3*group + 2];
      assign carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0])
                     | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign level[layer+1][2*group] = x ^ y ^ z;
      assign level[layer+1][2*group + 1] = {carry, 1'b0};
    end

    for (genvar rest = 2*GROUPS; rest < OUT; rest++) begin : g_rest
      assign level[layer+1][rest] = level[layer][rest + GROUPS];
    end

    for (genvar unused = OUT; unused < ROWS; unused++) begin : g_unused
      assign level[layer+1][unused] = '0;
    end
  end

  assign product = level[LAYERS][0] + level[LAYERS][1];

endmodule
