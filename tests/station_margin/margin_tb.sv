// Back-to-back stream into one sector: words left in the partition's input FIFO at each take
module margin_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dsp_valid = 1'b0;
  logic [63:0]  dsp_data = '0;
  logic         dsp_ready;
  logic         npu_valid;
  logic [143:0] npu_data;
  logic [71:0]  scan_out;
  int           sector;
  int           points;
  int           sent;
  int           first_cycle;
  int           last_cycle;
  int           cycle = 0;
  int           fewest = 99;
  int           starved = 0;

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
    .scan_in   (72'b0),
    .scan_out  (scan_out)
  );

  always #1 clk = !clk;

  function automatic logic [63:0] detection(int s);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63:62] = 2'b00;
    word[55:54] = 2'(s);
    word[3:0] = 4'h0;
    return word;
  endfunction

  // FIFO level at each take, once the stream has settled
  logic [3:0] take;
  logic [3:0] starve;
  logic [3:0][3:0] level;
  assign take = {dut.u_sector_3.take_detection, dut.u_sector_2.take_detection,
                 dut.u_sector_1.take_detection, dut.u_sector_0.take_detection};
  assign starve = {dut.u_sector_3.scatter_ready && dut.u_sector_3.input_empty,
                   dut.u_sector_2.scatter_ready && dut.u_sector_2.input_empty,
                   dut.u_sector_1.scatter_ready && dut.u_sector_1.input_empty,
                   dut.u_sector_0.scatter_ready && dut.u_sector_0.input_empty};
  assign level = {4'(dut.u_sector_3.input_count), 4'(dut.u_sector_2.input_count),
                  4'(dut.u_sector_1.input_count), 4'(dut.u_sector_0.input_count)};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sent > 100 && sent < points - 50) begin
      if (take[sector] && level[sector] < fewest) fewest = level[sector];
      if (starve[sector]) starved++;
    end
  end

  initial begin
    if (!$value$plusargs("sector=%d", sector)) sector = 0;
    if (!$value$plusargs("points=%d", points)) points = 600;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    do @(posedge clk); while (!dsp_ready);

    // START and its pose beat
    dsp_valid <= 1'b1;
    dsp_data <= 64'h4000_0000_0000_0000;
    do @(posedge clk); while (!dsp_ready);
    dsp_data <= 64'h0;
    do @(posedge clk); while (!dsp_ready);

    // detections, back to back
    sent = 0;
    dsp_data <= detection(sector);
    while (sent < points) begin
      @(posedge clk);
      if (dsp_ready) begin
        if (sent == 0) first_cycle = cycle;
        last_cycle = cycle;
        sent++;
        dsp_data <= detection(sector);
      end
    end
    dsp_valid <= 1'b0;
    $display("sector %0d: %0d detections in %0d cycles, fewest words at a take %0d, cycles starved %0d",
             sector, points, last_cycle - first_cycle, fewest, starved);
    $finish;
  end
endmodule
