// Scan shift through every chain of a placed netlist, in shift mode
`timescale 1ns / 1ps
`include "sizes.svh"

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int PATHS = `SCAN_PATHS;
  localparam int OWN_CHAINS = PORTS - 16 * `SCAN_PARTITIONS;
  localparam int MAX_DELAY = `SCAN_MAX_DELAY;
  localparam int CYCLES = MAX_DELAY + 256;
  localparam real PERIOD = 10.0;

  logic clk = 0;
  logic [PATHS-1:0] source = '0;
  wire  [PATHS-1:0] sink;
  logic [PATHS-1:0] driven [CYCLES];
  logic [PATHS-1:0] seen [CYCLES];

  // design under test
`ifdef SCAN_TOP
  kilifi_pfe dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .dsp_valid (1'b0),
    .dsp_data  (64'd0),
    .dsp_ready (),
    .npu_valid (),
    .npu_data  (),
    .npu_ready (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (source[PORTS-1:0]),
    .scan_out  (sink[PORTS-1:0])
  );
`else
  pfe_sector dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   ('0),
    .in_ready  (),
    .out_valid (),
    .out_data  (),
    .out_ready (1'b0),
    .idle      (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (source[PORTS-1:0]),
    .scan_out  (sink[PORTS-1:0])
  );
`endif

  // partition scan pins, generated from the database
`include "links.svh"

  always #(PERIOD / 2) clk = ~clk;

  // One pseudo-random bit for each source and cycle. A hash of both keeps every source's
  // stream unrelated to every other's at any shift, so a crossed link cannot match.
  function automatic logic pattern_bit(int unsigned path, int unsigned cycle);
    logic [31:0] mix;
    mix = path * 32'h9E3779B9 ^ cycle * 32'h85EBCA6B ^ 32'h5CA2_0001;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7FEB352D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846CA68B;
    mix = mix ^ (mix >> 16);
    return mix[0];
  endfunction

  // Delay and polarity at which a sink repeats a source over the second half of the run, as
  // twice the delay plus 1 if inverted, or -1 if no delay up to MAX_DELAY fits.
  function automatic int measured_shift(int sink_index, int source_index);
    int delay;
    int polarity;
    int cycle;
    for (delay = 0; delay <= MAX_DELAY; delay++) begin
      for (polarity = 0; polarity < 2; polarity++) begin
        cycle = MAX_DELAY;
        while (cycle < CYCLES && seen[cycle][sink_index] === (driven[cycle - delay][source_index] ^ polarity[0]))
          cycle++;
        if (cycle == CYCLES)
          return 2 * delay + polarity;
      end
    end
    return -1;
  endfunction

  int file;
  int kind, number, sink_index, source_index, flops, inverters;
  int shift;
  int delay;
  logic inverted;
  int passed = 0;
  int failed = 0;
  string name;
  string trace;

  initial begin
    // shift
    @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int path = 0; path < PATHS; path++)
        driven[cycle][path] = pattern_bit(path, cycle);
      #(PERIOD / 4);
      source = driven[cycle];
      #(PERIOD / 2);
      seen[cycle] = sink;
      @(posedge clk);
    end
    $display("shifted %0d cycles", CYCLES);

    // compare every path with its trace
    file = $fopen("paths.txt", "r");
    if (file == 0) begin
      $display("FAIL: no paths.txt");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d %d %d", kind, number, sink_index, source_index, flops,
                   inverters) == 6) begin
      case (kind)
        0: name = $sformatf("chain %0d", number);
        1: name = $sformatf("link scan_in[%0d] to partition %0d scan_in[%0d]", number,
                            (number - OWN_CHAINS) / 16, (number - OWN_CHAINS) % 16);
        default: name = $sformatf("link partition %0d scan_out[%0d] to scan_out[%0d]",
                                  (number - OWN_CHAINS) / 16, (number - OWN_CHAINS) % 16, number);
      endcase

      // The expected source comes from the port numbering, never from the trace, so a wrong
      // trace cannot make a path pass.
      if (kind == 2)
        shift = measured_shift(sink_index, PORTS + number - OWN_CHAINS);
      else
        shift = measured_shift(sink_index, number);
      delay = shift < 0 ? -1 : shift / 2;
      inverted = shift < 0 ? 0 : shift % 2;

      if (source_index >= 0 && delay == flops && inverted == ((flops + inverters) % 2)) begin
        $display("%s: %0d flops, PASS", name, flops);
        passed++;
      end else begin
        trace = source_index >= 0 ? "complete" : "broken";
        if (delay < 0)
          $display("%s: %0d flops, FAIL (pattern not seen, trace %s, %0d inverting stages)",
                   name, flops, trace, flops + inverters);
        else
          $display("%s: %0d flops, FAIL (shifts in %0d cycles, inverted %0d, trace %s, %0d inverting stages)",
                   name, flops, delay, inverted, trace, flops + inverters);
        failed++;
      end
    end
    $fclose(file);

    if (passed + failed != PATHS) begin
      $display("FAIL: %0d paths in paths.txt, %0d expected", passed + failed, PATHS);
      failed++;
    end

    if (`SCAN_CHAINED != `SCAN_FLOPS) begin
      $display("FAIL: %0d scan flops, %0d of them on chains", `SCAN_FLOPS, `SCAN_CHAINED);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
