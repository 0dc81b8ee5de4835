// Four-state run of kilifi_pfe: no control output may be unknown once the reset has acted
`timescale 1ns/1ps
module fourstate_tb;

  localparam int GRID_BEATS = 16384;
  localparam int CYCLE_LIMIT = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         dsp_valid = 1'b0;
  logic [63:0]  dsp_data = '0;
  logic         dsp_ready;
  logic         npu_valid;
  logic [143:0] npu_data;
  logic [71:0]  scan_out;

  always #0.47 clk = !clk;

  kilifi_pfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dsp_valid (dsp_valid),
    .dsp_data  (dsp_data),
    .dsp_ready (dsp_ready),
    .npu_valid (npu_valid),
    .npu_data  (npu_data),
    .npu_ready (1'b1),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (72'd0),
    .scan_out  (scan_out)
  );

  // The case file holds the reset length in cycles.
  logic [15:0] reset_cycles [1];
  string       case_file;
  longint      cycle = 0;
  logic        checking = 1'b0;
  int          unknowns = 0;
  int          beats = 0;

  // control outputs of the top and of every partition
  logic [13:0] control;
  logic [3:0]  sector_in_ready;
  logic [3:0]  sector_out_valid;
  logic [3:0]  sector_idle;
`ifdef NETLIST
  // Net names in the routed top change with every buffering step, so the partitions' outputs
  // are taken at the pins of their instances, which every netlist keeps.
  assign sector_in_ready = {dut.u_sector_3.in_ready, dut.u_sector_2.in_ready, dut.u_sector_1.in_ready,
                            dut.u_sector_0.in_ready};
  assign sector_out_valid = {dut.u_sector_3.out_valid, dut.u_sector_2.out_valid, dut.u_sector_1.out_valid,
                             dut.u_sector_0.out_valid};
  assign sector_idle = {dut.u_sector_3.idle, dut.u_sector_2.idle, dut.u_sector_1.idle, dut.u_sector_0.idle};
`else
  assign sector_in_ready = dut.sector_in_ready;
  assign sector_out_valid = dut.sector_out_valid;
  assign sector_idle = dut.sector_idle;
`endif
  assign control = {dsp_ready, npu_valid, sector_in_ready, sector_out_valid, sector_idle};

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      unknowns++;
      $display("FAIL: cycle %0d: dsp_ready %b npu_valid %b in_ready %b out_valid %b idle %b", cycle, dsp_ready,
               npu_valid, sector_in_ready, sector_out_valid, sector_idle);
      if (unknowns >= 10) begin
        $display("FAIL: stopped after %0d cycles with an unknown control output", unknowns);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (npu_valid === 1'b1) beats++;
  end

  task automatic send(input logic [63:0] word);
    @(negedge clk);
    dsp_valid = 1'b1;
    dsp_data = word;
    @(posedge clk);
    while (dsp_ready !== 1'b1) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/fourstate/minimum_reset.hex";
    reset_cycles[0] = 16'hFFFF;
    $readmemh(case_file, reset_cycles);
    if (reset_cycles[0] === 16'hFFFF || $isunknown(reset_cycles[0])) begin
      $display("FAIL: case file %s unreadable", case_file);
      $finish;
    end

    // reset from an unknown state, then checks in every cycle
    repeat (3) @(negedge clk);
    if (reset_cycles[0] != 0) begin
      rst_n = 1'b0;
      repeat (reset_cycles[0]) @(negedge clk);
      rst_n = 1'b1;
    end
    checking = 1'b1;

    // one small frame, so the scatter, encode and merge all run
    send({2'b01, 46'd0, 16'd1000});
    send(64'd3);
    for (int n = 0; n < 24; n++) begin
      send({2'b00, 6'(n), 2'(n % 4), 6'(3 * n), 8'h10, 8'hF0, 8'h05, 12'h123, 8'h80, 4'h0});
    end
    send({2'b11, 8'h20, 6'd0, 48'd2});
    send({2'b10, 62'd0});
    @(negedge clk);
    dsp_valid = 1'b0;

    while (beats < GRID_BEATS && cycle < CYCLE_LIMIT) @(negedge clk);
    repeat (50) @(negedge clk);
    if (beats != GRID_BEATS) begin
      $display("FAIL: %0d grid beats by cycle %0d", beats, cycle);
    end else if (unknowns == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d cycles with an unknown control output", unknowns);
    end
    $finish;
  end

endmodule
