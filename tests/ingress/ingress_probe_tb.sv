// Ingress latency of kilifi_pfe, from the DSP capture register to each partition's input port register
`timescale 1ns/1ps
module ingress_probe_tb;

  localparam int INGRESS_LIMIT = 10;
  localparam int WAIT_LIMIT = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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

  // Each case line gives the detections sent to a sector just ahead of its probed one.
  // The quiet case has none. Any other count puts the probe behind a queue.
  logic [15:0] burst [4];
  string       case_file;
  longint      cycle = 0;
  int          failures = 0;

  always @(posedge clk) cycle++;

  // probe points, sampled between edges
  logic [3:0]        taps_on;
  logic              capture_valid;
  logic [63:0]       capture_data;
  logic              port_valid [4];
  logic [63:0]       port_data [4];

`ifdef NETLIST
  // The routed netlists keep no register names that a bench can rely on, so we keep our own
  // copies of the capture register, clocked at the DSP pins, and of each partition's input port
  // register, clocked by the partition's clk pin. Both registers take their pins unchanged in
  // the RTL, and the copies match them cycle for cycle.
  always @(posedge clk) begin
    capture_valid <= dsp_valid && dsp_ready;
    capture_data <= dsp_data;
  end

  always @(posedge dut.u_sector_0.clk) begin
    port_valid[0] <= dut.u_sector_0.in_valid;
    if (dut.u_sector_0.in_valid) port_data[0] <= dut.u_sector_0.in_data;
  end

  always @(posedge dut.u_sector_1.clk) begin
    port_valid[1] <= dut.u_sector_1.in_valid;
    if (dut.u_sector_1.in_valid) port_data[1] <= dut.u_sector_1.in_data;
  end

  always @(posedge dut.u_sector_2.clk) begin
    port_valid[2] <= dut.u_sector_2.in_valid;
    if (dut.u_sector_2.in_valid) port_data[2] <= dut.u_sector_2.in_data;
  end

  always @(posedge dut.u_sector_3.clk) begin
    port_valid[3] <= dut.u_sector_3.in_valid;
    if (dut.u_sector_3.in_valid) port_data[3] <= dut.u_sector_3.in_data;
  end

  // A tap counts as on when its gated clock is high in the high phase of clk. That is one
  // cycle after the tap's enable register, so the wait for closed taps ends a cycle later.
  always @(posedge clk) begin
    #0.2;
    taps_on = {dut.u_sector_3.clk, dut.u_sector_2.clk, dut.u_sector_1.clk, dut.u_sector_0.clk};
  end
`else
  assign taps_on = {dut.u_tap_3.tap_on, dut.u_tap_2.tap_on, dut.u_tap_1.tap_on, dut.u_tap_0.tap_on};
  assign capture_valid = dut.u_ingress.capture_valid;
  assign capture_data = dut.u_ingress.capture_data;
  assign port_valid[0] = dut.u_sector_0.in_valid_q;
  assign port_valid[1] = dut.u_sector_1.in_valid_q;
  assign port_valid[2] = dut.u_sector_2.in_valid_q;
  assign port_valid[3] = dut.u_sector_3.in_valid_q;
  assign port_data[0] = dut.u_sector_0.in_data_q;
  assign port_data[1] = dut.u_sector_1.in_data_q;
  assign port_data[2] = dut.u_sector_2.in_data_q;
  assign port_data[3] = dut.u_sector_3.in_data_q;
`endif

  function automatic logic [63:0] detection(input int sector, input int index, input logic [7:0] rcs);
    detection = {2'b00, 6'(index), 2'(sector), 6'(index), 8'h11, 8'h22, 8'h33, 12'h000, rcs, 4'h0};
  endfunction

  // dsp_valid stays high after a transfer, so calls back to back send a beat a cycle
  task automatic send(input logic [63:0] word);
    @(negedge clk);
    dsp_valid = 1'b1;
    dsp_data = word;
    @(posedge clk);
    while (dsp_ready !== 1'b1) @(posedge clk);
  endtask

  task automatic stop();
    @(negedge clk);
    dsp_valid = 1'b0;
  endtask

  task automatic wait_taps_off();
    int waited;
    waited = 0;
    @(negedge clk);
    while (taps_on !== 4'b0000) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL: taps %b still on %0d cycles later", taps_on, WAIT_LIMIT);
        $finish;
      end
    end
  endtask

  task automatic probe(input int sector);
    logic [63:0] word;
    longint      captured;
    longint      arrived;
    word = detection(sector, 5 + sector, 8'hA5);
    for (int n = 0; n < burst[sector]; n++) send(detection(sector, n % 40, 8'h00));
    captured = -1;
    arrived = -1;
    fork
      begin
        send(word);
        stop();
      end
      begin
        while (arrived < 0 && cycle < 100000) begin
          @(negedge clk);
          if (captured < 0 && capture_valid === 1'b1 && capture_data === word) begin
            captured = cycle;
          end
          // the spine replaces the Doppler field, so the match leaves it out
          if (captured >= 0 && port_valid[sector] === 1'b1 && port_data[sector][63:24] === word[63:24]
              && port_data[sector][11:0] === word[11:0]) begin
            arrived = cycle;
          end
        end
      end
    join
    if (captured < 0 || arrived < 0) begin
      $display("FAIL: probed word for sector %0d not seen at both registers", sector);
      failures++;
    end else begin
      $display("ingress_cycles sector %0d: %0d", sector, arrived - captured);
      if (arrived - captured > INGRESS_LIMIT) failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/ingress/quiet.hex";
    for (int s = 0; s < 4; s++) burst[s] = 16'hFFFF;
    $readmemh(case_file, burst);
    for (int s = 0; s < 4; s++) begin
      if (burst[s] === 16'hFFFF || $isunknown(burst[s])) begin
        $display("FAIL: case file %s unreadable", case_file);
        $finish;
      end
    end

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // open a frame, then let every tap close before each probe
    send({2'b01, 46'd0, 16'd0});
    send(64'd0);
    stop();
    for (int s = 0; s < 4; s++) begin
      wait_taps_off();
      probe(s);
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d sectors over %0d cycles or not seen", failures, INGRESS_LIMIT);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: time limit");
    $finish;
  end

endmodule
