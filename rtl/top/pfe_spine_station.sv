// Spine station: the word FIFO and port-side registers in front of one partition.
// Every word on the input link is pushed, so ready must be lowered while the FIFO
// still has room for the round trip: the words already between the parser and
// this FIFO, and those the parser may still issue before it sees ready fall.
// Words go to the partition only while the registered copy of its in_ready is
// high. A relay stage (forward word, backward ready) bridges the distance to a
// north partition and adds two cycles to the round trip.
module pfe_spine_station #(
  parameter int RELAY_STAGES = 0,
  parameter int DEPTH = 8,
  parameter int ROUND_TRIP = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        partition_valid,
  output logic [63:0] partition_data,
  input  logic        partition_in_ready,
  output logic        partition_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  station_clk;
  logic                  push;
  logic [63:0]           push_data;
  logic                  pop;
  logic [63:0]           head_data;
  logic                  empty;
  logic                  full;
  logic [COUNT_BITS-1:0] count;
  logic                  station_ready;
  /* verilator lint_off PROCASSINIT */
  logic                  checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || push || !empty || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (station_clk)
  );

  // relay towards a north partition
  if (RELAY_STAGES > 0) begin : g_relay
    logic        relay_valid;
    logic [63:0] relay_data;
    logic        relay_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        relay_valid <= 1'b0;
        relay_ready <= 1'b0;
      end else begin
        relay_valid <= in_valid;
        relay_ready <= station_ready;
      end
    end

    always_ff @(posedge station_clk) begin
      relay_data <= in_data;
    end

    assign push = relay_valid;
    assign push_data = relay_data;
    assign in_ready = relay_ready;
  end else begin : g_direct
    assign push = in_valid;
    assign push_data = in_data;
    assign in_ready = station_ready;
  end

  // word FIFO
  pfe_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (station_clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .pop_data  (head_data),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_ready <= 1'b0;
    end else begin
      station_ready <= count <= COUNT_BITS'(DEPTH - ROUND_TRIP);
    end
  end

  // port-side registers
  assign pop = !empty && partition_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_valid <= 1'b0;
      partition_ready <= 1'b0;
    end else begin
      partition_valid <= pop;
      partition_ready <= partition_in_ready;
    end
  end

  always_ff @(posedge station_clk) begin
    if (pop) begin
      partition_data <= head_data;
    end
  end

  // no word lost
  // Checks start at the first reset, because the state before it is random.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(push && full));
    end
  end

endmodule
