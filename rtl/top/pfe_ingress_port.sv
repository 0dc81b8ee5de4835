// DSP ingress: capture register at the pins with a skid FIFO behind it.
// Every beat transferred at the pins lands in the capture register. The parser
// takes it from there directly while the skid FIFO is empty, otherwise it is
// queued. dsp_ready is a register, so it is cleared from the raw reset pin to
// stay low in the two cycles before the reset pipeline reaches the spine.
module pfe_ingress_port #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        dsp_valid,
  input  logic [63:0] dsp_data,
  output logic        dsp_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  transfer;
  logic                  capture_valid;
  logic [63:0]           capture_data;
  logic                  skid_clk;
  logic                  skid_push;
  logic                  skid_pop;
  logic [63:0]           skid_data;
  logic                  skid_empty;
  logic                  skid_full;
  logic [COUNT_BITS-1:0] skid_count;
  logic [COUNT_BITS:0]   backlog;
  /* verilator lint_off PROCASSINIT */
  logic                  checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign transfer = dsp_valid && dsp_ready;

  // capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= dsp_data;
  end

  // skid FIFO, bypassed while empty
  assign skid_pop = head_pop && !skid_empty;
  assign skid_push = capture_valid && !(skid_empty && head_pop);

  pfe_clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (capture_valid || !skid_empty || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  pfe_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_skid (
    .clk       (skid_clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data (capture_data),
    .pop       (skid_pop),
    .pop_data  (skid_data),
    .empty     (skid_empty),
    .full      (skid_full),
    .count     (skid_count)
  );

  assign head_valid = capture_valid || !skid_empty;
  assign head_data = skid_empty ? capture_data : skid_data;

  // registered ready
  // Ready for the next cycle needs room for the beats in the capture register
  // and at the pins as well as one more, because pops are not counted.
  assign backlog = {1'b0, skid_count} + (COUNT_BITS + 1)'(capture_valid) + (COUNT_BITS + 1)'(transfer);

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      dsp_ready <= 1'b0;
    end else begin
      dsp_ready <= enable && (backlog < (COUNT_BITS + 1)'(DEPTH));
    end
  end

  // skid never overflows
  // Checks start at the first reset, because the state before it is random.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(skid_push && skid_full));
    end
  end

endmodule
