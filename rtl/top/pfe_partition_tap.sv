// Partition tap: the clock gate in front of one partition and its controller.
// The tap is forced on until every partition has shown in_ready after reset.
// After that it runs while a word for the partition is anywhere in the spine,
// for HOLD_CYCLES after the last word sent to it, and while the registered
// copy of its idle is low. The hold covers the word's trip into the partition
// and the return of idle, so the gate never closes on a word it has not seen.
module pfe_partition_tap #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic startup_done,
  input  logic word_issued,
  input  logic word_sent,
  input  logic partition_ready,
  input  logic partition_idle,
  output logic ready_seen,
  output logic partition_clk
);

  logic       idle_copy;
  logic [4:0] in_flight;
  logic [3:0] hold;
  logic       tap_on;
  /* verilator lint_off PROCASSINIT */
  logic       checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_copy <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      idle_copy <= partition_idle;
      ready_seen <= ready_seen || partition_ready;
    end
  end

  // words between the parser and the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (word_issued && !word_sent) begin
      in_flight <= in_flight + 1'b1;
    end else if (word_sent && !word_issued) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // hold after the last word sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (word_sent) begin
      hold <= 4'(HOLD_CYCLES);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  // tap enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_on <= 1'b1;
    end else begin
      tap_on <= !startup_done || word_issued || (in_flight != '0) || (hold != '0) || !idle_copy;
    end
  end

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tap_on),
    .test_enable (test_mode),
    .gated_clk   (partition_clk)
  );

  // the clock runs whenever a word is on its way
  // Checks start at the first reset, because the state before it is random.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (tap_on || (in_flight == '0 && !word_sent));
    end
  end

endmodule
