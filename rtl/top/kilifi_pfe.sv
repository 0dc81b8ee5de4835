// Kilifi-PFE top level: the spine and its four pfe_sector partitions
module kilifi_pfe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_valid,
  input  logic [63:0]  dsp_data,
  output logic         dsp_ready,
  output logic         npu_valid,
  output logic [143:0] npu_data,
  input  logic         npu_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 7:0 feed the top-level chains, which scan insertion adds.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  // Round trip from a station's occupancy to the last word that can still
  // arrive: its ready register, the parser register, four Doppler stages and
  // the push. A north station adds its relay in both directions. The margin
  // above the round trip is what the station still holds when its ready rises.
  // It must last until the refill arrives, while the partition takes a stream
  // in bursts of seven words every fourteen cycles: the north refill is two
  // cycles longer, so the north stations need three more words.
  localparam int SOUTH_ROUND_TRIP = 7;
  localparam int NORTH_ROUND_TRIP = 9;
  localparam int SOUTH_MARGIN = 1;
  localparam int NORTH_MARGIN = 4;
  localparam int SOUTH_STATION_DEPTH = SOUTH_ROUND_TRIP + SOUTH_MARGIN;
  localparam int NORTH_STATION_DEPTH = NORTH_ROUND_TRIP + NORTH_MARGIN;

  logic                spine_rst_n;
  logic                startup_done;
  logic [3:0]          ready_seen;
  logic                head_valid;
  logic [63:0]         head_data;
  logic                head_pop;
  logic [3:0]          station_ready;
  logic                parsed_valid;
  logic [63:0]         parsed_word;
  logic [15:0]         parsed_velocity;
  logic [3:0]          issue;
  logic                corrected_valid;
  logic [63:0]         corrected_word;
  logic [3:0]          route_valid;
  logic [63:0]         route_word;
  logic [3:0]          sector_clk;
  logic [3:0]          sector_in_valid;
  logic [3:0][63:0]    sector_in_data;
  logic [3:0]          sector_in_ready;
  logic [3:0]          sector_ready_copy;
  logic [3:0]          sector_out_valid;
  logic [3:0][140:0]   sector_out_data;
  logic [3:0]          sector_out_ready;
  logic [3:0]          sector_idle;
  logic [3:0]          egress_valid;
  logic [3:0][140:0]   egress_data;
  logic [3:0]          egress_pop;

  // reset pipeline
  pfe_reset_pipe #(
    .STAGES (2)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (spine_rst_n)
  );

  assign startup_done = &ready_seen;

  // ingress
  pfe_ingress_port u_ingress (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .enable     (startup_done),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_ready  (dsp_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  pfe_packet_parser u_parser (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .sector_ready (station_ready),
    .out_valid    (parsed_valid),
    .out_word     (parsed_word),
    .out_velocity (parsed_velocity),
    .out_issue    (issue)
  );

  pfe_doppler_correction u_doppler (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .test_mode   (test_mode),
    .in_valid    (parsed_valid),
    .in_word     (parsed_word),
    .in_velocity (parsed_velocity),
    .out_valid   (corrected_valid),
    .out_word    (corrected_word)
  );

  pfe_sector_router u_router (
    .in_valid     (corrected_valid),
    .in_word      (corrected_word),
    .sector_valid (route_valid),
    .sector_word  (route_word)
  );

  // sector 0 (SE)
  pfe_spine_station #(
    .RELAY_STAGES (0),
    .DEPTH        (SOUTH_STATION_DEPTH),
    .ROUND_TRIP   (SOUTH_ROUND_TRIP)
  ) u_station_0 (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .test_mode          (test_mode),
    .in_valid           (route_valid[0]),
    .in_data            (route_word),
    .in_ready           (station_ready[0]),
    .partition_valid    (sector_in_valid[0]),
    .partition_data     (sector_in_data[0]),
    .partition_in_ready (sector_in_ready[0]),
    .partition_ready    (sector_ready_copy[0])
  );

  pfe_partition_tap u_tap_0 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .startup_done    (startup_done),
    .word_issued     (issue[0]),
    .word_sent       (sector_in_valid[0]),
    .partition_ready (sector_ready_copy[0]),
    .partition_idle  (sector_idle[0]),
    .ready_seen      (ready_seen[0]),
    .partition_clk   (sector_clk[0])
  );

  pfe_sector u_sector_0 (
    .clk       (sector_clk[0]),
    .rst_n     (spine_rst_n),
    .in_valid  (sector_in_valid[0]),
    .in_data   (sector_in_data[0]),
    .in_ready  (sector_in_ready[0]),
    .out_valid (sector_out_valid[0]),
    .out_data  (sector_out_data[0]),
    .out_ready (sector_out_ready[0]),
    .idle      (sector_idle[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:8]),
    .scan_out  (scan_out[23:8])
  );

  pfe_egress_station u_egress_0 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .partition_valid (sector_out_valid[0]),
    .partition_data  (sector_out_data[0]),
    .partition_ready (sector_out_ready[0]),
    .head_valid      (egress_valid[0]),
    .head_data       (egress_data[0]),
    .head_pop        (egress_pop[0])
  );

  // sector 1 (NE)
  pfe_spine_station #(
    .RELAY_STAGES (1),
    .DEPTH        (NORTH_STATION_DEPTH),
    .ROUND_TRIP   (NORTH_ROUND_TRIP)
  ) u_station_1 (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .test_mode          (test_mode),
    .in_valid           (route_valid[1]),
    .in_data            (route_word),
    .in_ready           (station_ready[1]),
    .partition_valid    (sector_in_valid[1]),
    .partition_data     (sector_in_data[1]),
    .partition_in_ready (sector_in_ready[1]),
    .partition_ready    (sector_ready_copy[1])
  );

  pfe_partition_tap u_tap_1 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .startup_done    (startup_done),
    .word_issued     (issue[1]),
    .word_sent       (sector_in_valid[1]),
    .partition_ready (sector_ready_copy[1]),
    .partition_idle  (sector_idle[1]),
    .ready_seen      (ready_seen[1]),
    .partition_clk   (sector_clk[1])
  );

  pfe_sector u_sector_1 (
    .clk       (sector_clk[1]),
    .rst_n     (spine_rst_n),
    .in_valid  (sector_in_valid[1]),
    .in_data   (sector_in_data[1]),
    .in_ready  (sector_in_ready[1]),
    .out_valid (sector_out_valid[1]),
    .out_data  (sector_out_data[1]),
    .out_ready (sector_out_ready[1]),
    .idle      (sector_idle[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[39:24]),
    .scan_out  (scan_out[39:24])
  );

  pfe_egress_station u_egress_1 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .partition_valid (sector_out_valid[1]),
    .partition_data  (sector_out_data[1]),
    .partition_ready (sector_out_ready[1]),
    .head_valid      (egress_valid[1]),
    .head_data       (egress_data[1]),
    .head_pop        (egress_pop[1])
  );

  // sector 2 (NW)
  pfe_spine_station #(
    .RELAY_STAGES (1),
    .DEPTH        (NORTH_STATION_DEPTH),
    .ROUND_TRIP   (NORTH_ROUND_TRIP)
  ) u_station_2 (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .test_mode          (test_mode),
    .in_valid           (route_valid[2]),
    .in_data            (route_word),
    .in_ready           (station_ready[2]),
    .partition_valid    (sector_in_valid[2]),
    .partition_data     (sector_in_data[2]),
    .partition_in_ready (sector_in_ready[2]),
    .partition_ready    (sector_ready_copy[2])
  );

  pfe_partition_tap u_tap_2 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .startup_done    (startup_done),
    .word_issued     (issue[2]),
    .word_sent       (sector_in_valid[2]),
    .partition_ready (sector_ready_copy[2]),
    .partition_idle  (sector_idle[2]),
    .ready_seen      (ready_seen[2]),
    .partition_clk   (sector_clk[2])
  );

  pfe_sector u_sector_2 (
    .clk       (sector_clk[2]),
    .rst_n     (spine_rst_n),
    .in_valid  (sector_in_valid[2]),
    .in_data   (sector_in_data[2]),
    .in_ready  (sector_in_ready[2]),
    .out_valid (sector_out_valid[2]),
    .out_data  (sector_out_data[2]),
    .out_ready (sector_out_ready[2]),
    .idle      (sector_idle[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[55:40]),
    .scan_out  (scan_out[55:40])
  );

  pfe_egress_station u_egress_2 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .partition_valid (sector_out_valid[2]),
    .partition_data  (sector_out_data[2]),
    .partition_ready (sector_out_ready[2]),
    .head_valid      (egress_valid[2]),
    .head_data       (egress_data[2]),
    .head_pop        (egress_pop[2])
  );

  // sector 3 (SW)
  pfe_spine_station #(
    .RELAY_STAGES (0),
    .DEPTH        (SOUTH_STATION_DEPTH),
    .ROUND_TRIP   (SOUTH_ROUND_TRIP)
  ) u_station_3 (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .test_mode          (test_mode),
    .in_valid           (route_valid[3]),
    .in_data            (route_word),
    .in_ready           (station_ready[3]),
    .partition_valid    (sector_in_valid[3]),
    .partition_data     (sector_in_data[3]),
    .partition_in_ready (sector_in_ready[3]),
    .partition_ready    (sector_ready_copy[3])
  );

  pfe_partition_tap u_tap_3 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .startup_done    (startup_done),
    .word_issued     (issue[3]),
    .word_sent       (sector_in_valid[3]),
    .partition_ready (sector_ready_copy[3]),
    .partition_idle  (sector_idle[3]),
    .ready_seen      (ready_seen[3]),
    .partition_clk   (sector_clk[3])
  );

  pfe_sector u_sector_3 (
    .clk       (sector_clk[3]),
    .rst_n     (spine_rst_n),
    .in_valid  (sector_in_valid[3]),
    .in_data   (sector_in_data[3]),
    .in_ready  (sector_in_ready[3]),
    .out_valid (sector_out_valid[3]),
    .out_data  (sector_out_data[3]),
    .out_ready (sector_out_ready[3]),
    .idle      (sector_idle[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[71:56]),
    .scan_out  (scan_out[71:56])
  );

  pfe_egress_station u_egress_3 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .partition_valid (sector_out_valid[3]),
    .partition_data  (sector_out_data[3]),
    .partition_ready (sector_out_ready[3]),
    .head_valid      (egress_valid[3]),
    .head_data       (egress_data[3]),
    .head_pop        (egress_pop[3])
  );

  // egress
  pfe_egress_merge u_merge (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .head_valid (egress_valid),
    .head_data  (egress_data),
    .head_pop   (egress_pop),
    .npu_valid  (npu_valid),
    .npu_data   (npu_data),
    .npu_ready  (npu_ready)
  );

  // top-level scan chains, inserted later
  assign scan_out[7:0] = 8'd0;

endmodule
