// Requantization, ReLU and the per-cell running maximum
module pfe_relu_max #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [3:0]                           shift,

  input  logic                                 sum_valid,
  input  logic [3:0]                           sum_group,
  input  logic                                 sum_first,
  input  logic                                 sum_last,
  input  logic [CHANNELS_PER_CYCLE-1:0][18:0]  sums,

  output logic                                 beat_valid,
  output logic [127:0]                         beat
);

  localparam int C = CHANNELS_PER_CYCLE;
  localparam int GROUPS = (16 + C - 1) / C;

  logic                 level_valid;
  logic [3:0]           level_group;
  logic                 level_first;
  logic                 level_last;
  logic [C-1:0][6:0]    levels;
  logic [15:0][6:0]     maximum;

  // shift, saturate to INT8 and clamp at zero, which leaves 0 to 127
  function automatic logic [6:0] requantize(input logic [18:0] sum, input logic [3:0] amount);
    logic signed [18:0] shifted;
    shifted = $signed(sum) >>> amount;
    if (shifted[18]) begin
      return 7'h00;
    end else if (shifted[17:7] != 11'h000) begin
      return 7'h7F;
    end else begin
      return shifted[6:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      level_valid <= sum_valid;
      beat_valid <= level_valid && level_last && level_group == 4'(GROUPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      level_group <= sum_group;
      level_first <= sum_first;
      level_last <= sum_last;
      for (int lane = 0; lane < C; lane++) begin
        levels[lane] <= requantize(sums[lane], shift);
      end
    end
  end

  // running maximum, restarted by the first point of a cell
  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    localparam int GROUP = channel / C;
    localparam int LANE = channel % C;
    always_ff @(posedge clk) begin
      if (level_valid && level_group == 4'(GROUP)) begin
        if (level_first || levels[LANE] > maximum[channel]) begin
          maximum[channel] <= levels[LANE];
        end
      end
    end
  end

  // The beat is read from the maxima in the cycle after the last group is written, before the
  // next cell's first group can overwrite them.
  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      beat[8*channel +: 8] = {1'b0, maximum[channel]};
    end
  end

endmodule
