// Sector configuration, frame number and cumulative pose
module pfe_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [63:0]       word,
  input  logic              take_start,
  input  logic              take_config,
  input  logic              close_frame,
  output logic [1:0]        frame_number,
  output logic              frame_open,
  output logic [15:0][47:0] weights,
  output logic [15:0][15:0] biases,
  output logic [3:0]        shift,
  output logic [3:1][39:0]  poses
);

  logic [7:0]  address;
  logic [47:0] data;
  logic [39:0] delta;
  logic        unused_word_bits;

  assign address = word[61:54];
  assign data = word[47:0];

  // pose delta, each component widened to 10 bits
  assign delta = {{2{word[31]}}, word[31:24],
                  {2{word[23]}}, word[23:16],
                  {2{word[15]}}, word[15:8],
                  {2{word[7]}}, word[7:0]};

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '0;
      frame_open <= 1'b0;
    end else if (take_start) begin
      frame_number <= frame_number + 2'd1;
      frame_open <= 1'b1;
    end else if (close_frame) begin
      frame_open <= 1'b0;
    end
  end

  // cumulative pose, yaw in [9:0], then x, y and z translation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poses <= '0;
    end else if (take_start) begin
      for (int component = 0; component < 4; component++) begin
        poses[3][10*component +: 10] <= poses[2][10*component +: 10] + delta[10*component +: 10];
        poses[2][10*component +: 10] <= poses[1][10*component +: 10] + delta[10*component +: 10];
      end
      poses[1] <= delta;
    end
  end

  // weights, biases and shift
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights <= '0;
      biases <= '0;
      shift <= '0;
    end else if (take_config) begin
      if (address[7:4] == 4'h0) begin
        weights[address[3:0]] <= data;
      end
      if (address[7:4] == 4'h1) begin
        biases[address[3:0]] <= data[15:0];
      end
      if (address == 8'h20) begin
        shift <= data[3:0];
      end
    end
  end

  assign unused_word_bits = ^{word[63:62], word[53:48]};

endmodule
