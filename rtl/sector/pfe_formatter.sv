// Formatter: moves a point by the cumulative pose of its age and packs its six INT8 features.
// Three stages: pose select, the two yaw products with the translation sums, then the final
// sums with saturation. Features leave as {age, RCS, Doppler, z, y, x}, one byte each.
module pfe_formatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:1][39:0] poses,

  input  logic             point_valid,
  input  logic [38:0]      point,
  input  logic [1:0]       point_age,
  input  logic             point_first,
  input  logic             point_last,

  output logic             feature_valid,
  output logic [47:0]      features,
  output logic             feature_first,
  output logic             feature_last
);

  function automatic logic [7:0] saturate_byte(input logic [11:0] value);
    if (!value[11] && value[10:7] != 4'h0) begin
      return 8'h7F;
    end else if (value[11] && value[10:7] != 4'hF) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic [38:0] select_point;
  logic [1:0]  select_age;
  logic [39:0] select_pose;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [10:0] product_x;
  logic [10:0] product_y;
  logic [10:0] offset_x;
  logic [10:0] offset_y;
  logic [10:0] offset_z;
  logic [7:0]  product_doppler;
  logic [6:0]  product_rcs;
  logic [1:0]  product_age;

  logic [7:0]  point_x;
  logic [7:0]  point_y;
  logic [7:0]  point_z;
  logic [9:0]  yaw;
  logic [9:0]  shift_x;
  logic [9:0]  shift_y;
  logic [9:0]  shift_z;
  logic [17:0] product_full_x;
  logic [17:0] product_full_y;
  logic [11:0] sum_x;
  logic [11:0] sum_y;
  logic        unused_product_bits;

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      feature_valid <= 1'b0;
    end else begin
      select_valid <= point_valid;
      product_valid <= select_valid;
      feature_valid <= product_valid;
    end
  end

  // pose select, age 0 takes no correction
  always_ff @(posedge clk) begin
    if (point_valid) begin
      select_point <= point;
      select_age <= point_age;
      select_first <= point_first;
      select_last <= point_last;
      select_pose <= (point_age == 2'd0) ? 40'h0 : poses[point_age];
    end
  end

  // yaw products and translations
  assign point_x = select_point[7:0];
  assign point_y = select_point[15:8];
  assign point_z = select_point[23:16];
  assign yaw = select_pose[9:0];
  assign shift_x = select_pose[19:10];
  assign shift_y = select_pose[29:20];
  assign shift_z = select_pose[39:30];

  // The products are divided by 128 rounding towards minus infinity, which is the arithmetic
  // shift taken by keeping bits 17 to 7.
  assign product_full_x = $signed(yaw) * $signed(point_y);
  assign product_full_y = $signed(yaw) * $signed(point_x);

  always_ff @(posedge clk) begin
    if (select_valid) begin
      product_x <= product_full_x[17:7];
      product_y <= product_full_y[17:7];
      offset_x <= {{3{point_x[7]}}, point_x} + {shift_x[9], shift_x};
      offset_y <= {{3{point_y[7]}}, point_y} + {shift_y[9], shift_y};
      offset_z <= {{3{point_z[7]}}, point_z} + {shift_z[9], shift_z};
      product_doppler <= select_point[31:24];
      product_rcs <= select_point[38:32];
      product_age <= select_age;
      product_first <= select_first;
      product_last <= select_last;
    end
  end

  // final sums
  assign sum_x = {offset_x[10], offset_x} - {product_x[10], product_x};
  assign sum_y = {offset_y[10], offset_y} + {product_y[10], product_y};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      features[7:0] <= saturate_byte(sum_x);
      features[15:8] <= saturate_byte(sum_y);
      features[23:16] <= saturate_byte({offset_z[10], offset_z});
      features[31:24] <= product_doppler;
      features[39:32] <= {1'b0, product_rcs};
      features[47:40] <= {6'b000000, product_age};
      feature_first <= product_first;
      feature_last <= product_last;
    end
  end

  assign unused_product_bits = ^{product_full_x[6:0], product_full_y[6:0]};

endmodule
