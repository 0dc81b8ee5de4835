// Output stage: puts the cells out in order, a zero beat for an empty cell and the computed
// beat for an occupied one. Tokens from the scan say which is which, so zero beats of the cells
// ahead of an occupied cell leave while that cell is still being computed.
module pfe_output_stage #(
  parameter int RESULT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         token_push,
  input  logic         token_occupied,
  output logic         token_room,
  output logic         token_empty,

  input  logic         beat_valid,
  input  logic [127:0] beat,
  output logic         result_pop,

  input  logic         output_pop,
  output logic [127:0] output_beat,
  output logic         output_empty,
  output logic         empty
);

  // The scan runs ahead of the output by up to TOKEN_DEPTH cells, so the next occupied cell
  // is usually fetched before the current one finishes.
  localparam int TOKEN_DEPTH = 64;

  logic         token_full;
  logic         token_head;
  logic [$clog2(TOKEN_DEPTH+1)-1:0] token_count;
  logic         result_empty;
  logic         result_full;
  logic [127:0] result_head;
  logic [$clog2(RESULT_DEPTH+1)-1:0] result_count;
  logic         output_full;
  logic [1:0]   output_count;
  logic         take;

  logic unused_fifo_status;

  // cell tokens, 1 for an occupied cell
  pfe_fifo #(
    .WIDTH (1),
    .DEPTH (TOKEN_DEPTH)
  ) u_token_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (token_push),
    .push_data (token_occupied),
    .pop       (take),
    .pop_data  (token_head),
    .empty     (token_empty),
    .full      (token_full),
    .count     (token_count)
  );

  assign token_room = !token_full;

  // computed beats, never full because the sequencer reserves an entry per cell
  pfe_fifo #(
    .WIDTH (128),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid),
    .push_data (beat),
    .pop       (result_pop),
    .pop_data  (result_head),
    .empty     (result_empty),
    .full      (result_full),
    .count     (result_count)
  );

  // merge in cell order
  assign take = !token_empty && !output_full && (!token_head || !result_empty);
  assign result_pop = take && token_head;

  pfe_fifo #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (take),
    .push_data (token_head ? result_head : 128'h0),
    .pop       (output_pop),
    .pop_data  (output_beat),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign empty = token_empty && result_empty && output_empty;

  assign unused_fifo_status = result_full ^ (|token_count) ^ (|result_count) ^ (|output_count);

endmodule
