// Packet parser: turns DSP beats into sector words and keeps the frame state.
// A START header only latches the ego velocity, and its pose beat becomes the
// one-word START. A START header in an open frame emits an END first, and END
// or detections with no open frame are dropped, so every head beat gives at
// most one word. A word is taken only while every station it goes to is ready.
module pfe_packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_pop,
  input  logic [3:0]  sector_ready,
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic [15:0] out_velocity,
  output logic [3:0]  out_issue
);

  localparam logic [1:0] KIND_DETECTION = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;
  localparam logic [1:0] KIND_CONFIGURATION = 2'b11;

  logic        frame_open;
  logic        expect_pose;
  logic [15:0] velocity;
  logic [1:0]  kind;
  logic        emit;
  logic [3:0]  target;
  logic [63:0] word;
  logic        accept;

  assign kind = head_data[63:62];

  // decode
  always_comb begin
    emit = 1'b0;
    target = 4'b1111;
    word = head_data;
    if (expect_pose) begin
      emit = 1'b1;
      word = {KIND_START, 30'd0, head_data[31:0]};
    end else begin
      case (kind)
        KIND_DETECTION: begin
          emit = frame_open;
          target = 4'b0001 << head_data[55:54];
        end
        KIND_START: begin
          emit = frame_open;
          word = {KIND_END, 62'd0};
        end
        KIND_END: begin
          emit = frame_open;
        end
        KIND_CONFIGURATION: begin
          emit = 1'b1;
        end
      endcase
    end
  end

  assign accept = !emit || ((target & ~sector_ready) == 4'b0000);
  assign head_pop = head_valid && accept;

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      expect_pose <= 1'b0;
      velocity <= '0;
    end else if (head_pop) begin
      if (expect_pose) begin
        expect_pose <= 1'b0;
        frame_open <= 1'b1;
      end else if (kind == KIND_START) begin
        expect_pose <= 1'b1;
        frame_open <= 1'b0;
        velocity <= head_data[15:0];
      end else if (kind == KIND_END) begin
        frame_open <= 1'b0;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_issue <= 4'b0000;
    end else begin
      out_issue <= (head_pop && emit) ? target : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && emit) begin
      out_word <= word;
      out_velocity <= velocity;
    end
  end

  assign out_valid = |out_issue;

endmodule
