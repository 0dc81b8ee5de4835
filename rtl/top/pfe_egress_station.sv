// Egress station: port-side register and grid-beat FIFO behind one partition.
// out_ready is registered here and again in the partition, so after it falls
// up to ROUND_TRIP more beats arrive (counted from the FIFO occupancy that
// lowered it: two ready registers, the partition's output register and the
// capture register here). Ready is therefore high only while that many fit.
module pfe_egress_station #(
  parameter int DEPTH = 6,
  parameter int ROUND_TRIP = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         partition_valid,
  input  logic [140:0] partition_data,
  output logic         partition_ready,
  output logic         head_valid,
  output logic [140:0] head_data,
  input  logic         head_pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  station_clk;
  logic                  capture_valid;
  logic [140:0]          capture_data;
  logic                  empty;
  logic                  full;
  logic [COUNT_BITS-1:0] count;
  /* verilator lint_off PROCASSINIT */
  logic                  checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (partition_valid || capture_valid || !empty || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (station_clk)
  );

  // port-side registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= partition_valid;
    end
  end

  always_ff @(posedge station_clk) begin
    capture_data <= partition_data;
  end

  // beat FIFO
  pfe_fifo #(
    .WIDTH (141),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (station_clk),
    .rst_n     (rst_n),
    .push      (capture_valid),
    .push_data (capture_data),
    .pop       (head_pop),
    .pop_data  (head_data),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  // A registered copy of !empty keeps the count compare out of the merge's
  // arbitration path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= capture_valid || (count > COUNT_BITS'(1)) || (count == COUNT_BITS'(1) && !head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ready <= 1'b0;
    end else begin
      partition_ready <= count <= COUNT_BITS'(DEPTH - ROUND_TRIP);
    end
  end

  // no beat lost, head flag matches the FIFO
  // Checks start at the first reset, because the state before it is random.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(capture_valid && full));
      assert (head_valid == !empty);
    end
  end

endmodule
