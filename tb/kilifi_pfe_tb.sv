// Self-checking testbench of kilifi_pfe, driven and checked from tests/cases/kilifi_pfe
module kilifi_pfe_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int GRID_LIMIT = 64;
  localparam int GRID_BEATS = 16384;
  localparam int GRID_OUT_LIMIT = 40000;
  localparam int READY_AFTER_RESET_LIMIT = 300;
  localparam int MIN_RESET_CYCLES = 8;
  // A stall this long fills every egress station, so each unfinished sector then has a beat ready.
  localparam int ROUND_ROBIN_STALL = 1000;
  // Up to four beats after the held one may have been chosen before the stations filled, in the
  // merge's output stages, so the check starts after them. Each station holds at least four
  // beats, so the three rounds after that are in strict order.
  localparam int ROUND_ROBIN_SKIP = 4;
  localparam int ROUND_ROBIN_ROUNDS = 3;
  localparam int FLOOD_HELD_CYCLES = 16;
  localparam int FLOOD_LIMIT = 4000;
  localparam int DETECTION_SPACING = 2;

  localparam logic [7:0] OP_HEADER = 8'hA5;
  localparam logic [3:0] OP_SEND = 4'h1;
  localparam logic [3:0] OP_IDLE = 4'h2;
  localparam logic [3:0] OP_RESET = 4'h3;
  localparam logic [3:0] OP_WAIT_GRIDS = 4'h4;
  localparam logic [3:0] OP_READY = 4'h5;
  localparam logic [3:0] OP_MARK = 4'h6;
  localparam logic [3:0] OP_WAIT_BEATS = 4'h7;
  localparam logic [3:0] OP_FLOOD = 4'h9;
  localparam logic [3:0] OP_FINISH = 4'hF;

  localparam logic [3:0] MARK_SCATTER_START = 4'd5;
  localparam logic [3:0] MARK_SCATTER_STOP = 4'd6;

  localparam int READY_ALWAYS = 0;
  localparam int READY_PATTERN = 1;
  localparam int READY_LOW = 2;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         dsp_valid;
  logic [63:0]  dsp_data;
  logic         dsp_ready;
  logic         npu_valid;
  logic [143:0] npu_data;
  logic         npu_ready;
  logic         test_mode;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  kilifi_pfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dsp_valid (dsp_valid),
    .dsp_data  (dsp_data),
    .dsp_ready (dsp_ready),
    .npu_valid (npu_valid),
    .npu_data  (npu_data),
    .npu_ready (npu_ready),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case files
  logic [71:0]  stim [STIM_DEPTH];
  logic [143:0] expect_words [EXPECT_DEPTH];
  int           grid_offset [GRID_LIMIT];
  int           grid_count;
  int           op_count;
  longint       watchdog_cycles;
  string        test_name;
  real          period_ns;

  // Sequencer state
  int           op_index;
  logic [3:0]   op_code;
  logic [3:0]   op_flags;
  logic [63:0]  op_data;
  logic         sending;
  logic         send_closes;
  logic         send_figure;
  longint       wait_count;
  longint       wait_limit;
  logic         in_reset_op;
  logic         reset_hold;
  longint       flood_held;
  logic         finished;

  // Checker state
  longint       cycle;
  int           errors;
  int           reset_age;
  logic         awaiting_ready;
  int           cycles_since_release;
  int           closed_grids;
  int           current_grid;
  int           grid_beats;
  longint       close_cycle [GRID_LIMIT];
  logic         grid_figure [GRID_LIMIT];
  int           next_cell [4];
  int           expect_pointer [4];
  int           expect_end [4];
  logic         stalled;
  logic [143:0] stalled_data;

  // Merge order after a long stall
  longint       stall_cycles;
  int           round_robin_left;
  int           round_robin_skip;
  int           previous_sector;

  // Detection rate at dsp_*
  logic         rate_window_open;
  int           rate_sector;
  int           rate_expected;
  int           rate_transfers;
  longint       rate_first_cycle;
  longint       rate_last_cycle;

  // NPU ready generator
  int           ready_mode;
  longint       ready_low_left;
  int           pattern_index;
  int           pattern_left;
  logic         pattern_high;

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  task automatic open_grid(input int grid);
    int base;
    base = grid_offset[grid] + 1;
    for (int s = 0; s < 4; s++) begin
      expect_pointer[s] = base;
      base += int'(expect_words[grid_offset[grid]][16*s +: 16]);
      expect_end[s] = base;
      next_cell[s] = 0;
    end
    grid_beats = 0;
  endtask

  task automatic check_beat(input logic [143:0] beat);
    int sector;
    int cell_index;
    logic [127:0] expected;
    sector = int'(beat[141:140]);
    cell_index = int'(beat[139:128]);
    if (current_grid >= closed_grids) begin
      fail($sformatf("grid beat %h with no grid pending", beat));
      return;
    end
    if (round_robin_skip > 0) begin
      round_robin_skip--;
    end else if (round_robin_left > 0) begin
      if (sector != next_active_sector(previous_sector)) begin
        fail($sformatf("merge sent sector %0d after sector %0d, round-robin gives sector %0d", sector,
                       previous_sector, next_active_sector(previous_sector)));
      end
      round_robin_left--;
    end
    previous_sector = sector;
    if (beat[142] != (grid_beats == 0)) begin
      fail($sformatf("first-beat flag %0d on beat %0d of grid %0d", beat[142], grid_beats, current_grid));
    end
    if (next_cell[sector] != cell_index) begin
      fail($sformatf("grid %0d sector %0d: cell %0d, expected cell %0d", current_grid, sector, cell_index,
                     next_cell[sector]));
    end
    expected = '0;
    if (expect_pointer[sector] < expect_end[sector] && int'(expect_words[expect_pointer[sector]][139:128]) == cell_index) begin
      expected = expect_words[expect_pointer[sector]][127:0];
      expect_pointer[sector]++;
    end
    if (beat[127:0] != expected) begin
      fail($sformatf("grid %0d sector %0d cell %0d: features %h, expected %h", current_grid, sector, cell_index,
                     beat[127:0], expected));
    end
    next_cell[sector] = cell_index + 1;
    grid_beats++;
    if (beat[143] != (grid_beats == GRID_BEATS)) begin
      fail($sformatf("last-beat flag %0d on beat %0d of grid %0d", beat[143], grid_beats, current_grid));
    end
    if (grid_beats == GRID_BEATS) begin
      if (grid_figure[current_grid]) begin
        $display("FIGURE grid_out_cycles %0d", cycle - close_cycle[current_grid]);
        if (cycle - close_cycle[current_grid] > GRID_OUT_LIMIT) begin
          fail($sformatf("grid %0d out %0d cycles after its END", current_grid, cycle - close_cycle[current_grid]));
        end
      end
      current_grid++;
      round_robin_left = 0;
      round_robin_skip = 0;
      if (current_grid < grid_count) begin
        open_grid(current_grid);
      end
    end
  endtask

  // next sector after this one, in cyclic order, that has not yet sent its last cell
  function automatic int next_active_sector(input int sector);
    for (int step = 1; step <= 4; step++) begin
      if (next_cell[(sector + step) % 4] < GRID_BEATS / 4) return (sector + step) % 4;
    end
    return sector;
  endfunction

  function automatic int active_sectors();
    int count;
    count = 0;
    for (int s = 0; s < 4; s++) begin
      if (next_cell[s] < GRID_BEATS / 4) count++;
    end
    return count;
  endfunction

  task automatic close_rate_window();
    longint span;
    longint limit;
    span = rate_last_cycle - rate_first_cycle;
    limit = longint'(DETECTION_SPACING) * (rate_expected - 1);
    rate_window_open = 1'b0;
    $display("FIGURE rate_sector_%0d %0d", rate_sector, span);
    $display("sector %0d: %0d detections in %0d cycles at dsp_*, limit %0d", rate_sector, rate_transfers, span, limit);
    if (rate_transfers != rate_expected) begin
      fail($sformatf("sector %0d: %0d detections timed at dsp_*, the case sent %0d", rate_sector, rate_transfers,
                     rate_expected));
    end else if (span > limit) begin
      fail($sformatf("sector %0d took %0d cycles for %0d back-to-back detections at dsp_*, limit %0d", rate_sector,
                     span, rate_expected, limit));
    end
  endtask

  task automatic print_mark(input int code);
    case (code)
      1: $display("FIGURE load_start_ns %0.3f", $realtime);
      2: $display("FIGURE load_end_ns %0.3f", $realtime);
      3: $display("FIGURE idle_start_ns %0.3f", $realtime);
      4: $display("FIGURE idle_end_ns %0.3f", $realtime);
      default: fail($sformatf("unknown mark %0d", code));
    endcase
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.94;
    end
    $display("clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Load the case
  initial begin
    rst_n = 1'b0;
    dsp_valid = 1'b0;
    dsp_data = '0;
    npu_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh($sformatf("tests/cases/kilifi_pfe/%s.stim.hex", test_name), stim);
    $readmemh($sformatf("tests/cases/kilifi_pfe/%s.expect.hex", test_name), expect_words);

    cycle = 0;
    errors = 0;
    finished = 1'b0;
    if (stim[0][71:64] != OP_HEADER || expect_words[0][143:136] != 8'h5A) begin
      $display("BENCH FAIL: case files of test %s missing or unreadable", test_name);
      $finish;
    end
    op_count = int'(stim[0][63:32]);
    watchdog_cycles = longint'(stim[0][31:0]);
    grid_count = int'(expect_words[0][15:0]);
    if (grid_count > GRID_LIMIT) begin
      $display("BENCH FAIL: %0d grids, bench holds %0d", grid_count, GRID_LIMIT);
      $finish;
    end
    begin
      int offset;
      offset = 1;
      for (int g = 0; g < grid_count; g++) begin
        grid_offset[g] = offset;
        if (expect_words[offset][143:136] != 8'hA5) begin
          $display("BENCH FAIL: grid %0d header missing in the expected file", g);
          $finish;
        end
        offset += 1 + int'(expect_words[offset][15:0]) + int'(expect_words[offset][31:16])
                  + int'(expect_words[offset][47:32]) + int'(expect_words[offset][63:48]);
      end
    end
    for (int g = 0; g < GRID_LIMIT; g++) begin
      close_cycle[g] = 0;
      grid_figure[g] = 1'b0;
    end
    closed_grids = 0;
    current_grid = 0;
    if (grid_count > 0) open_grid(0);
    stalled = 1'b0;
    stalled_data = '0;
    stall_cycles = 0;
    round_robin_left = 0;
    round_robin_skip = 0;
    previous_sector = 0;
    flood_held = 0;
    rate_window_open = 1'b0;
    rate_sector = 0;
    rate_expected = 0;
    rate_transfers = 0;
    rate_first_cycle = 0;
    rate_last_cycle = 0;
    reset_age = 0;
    awaiting_ready = 1'b0;
    cycles_since_release = 0;

    // power-up reset, longer than the minimum
    op_index = 0;
    op_code = OP_RESET;
    op_flags = '0;
    op_data = '0;
    wait_count = 2 * MIN_RESET_CYCLES;
    wait_limit = 0;
    in_reset_op = 1'b1;
    reset_hold = 1'b0;
    sending = 1'b0;
    send_closes = 1'b0;
    send_figure = 1'b0;

    ready_mode = READY_ALWAYS;
    ready_low_left = 0;
    pattern_index = 0;
    pattern_left = 1;
    pattern_high = 1'b1;
    $display("test %s: %0d ops, %0d grids", test_name, op_count, grid_count);
  end

  // Watchdog in simulated time, beside the cycle count below
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog, simulation time limit");
    $finish;
  end

  always @(posedge clk) begin
    logic dsp_transfer;
    logic advance;
    cycle++;

    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: cycle %0d: watchdog at op %0d (code %0h)", cycle, op_index, op_code);
      $finish;
    end

    // Reset: no transfer and no beat offered once the reset has acted
    if (!rst_n) begin
      reset_age++;
      if (reset_age >= 2 && dsp_ready) fail("dsp_ready high in reset");
      if (reset_age >= 2 && npu_valid) fail("npu_valid high in reset");
      stalled = 1'b0;
      stall_cycles = 0;
      round_robin_left = 0;
      round_robin_skip = 0;
    end else if (reset_age > 0) begin
      reset_age = 0;
      awaiting_ready = 1'b1;
      cycles_since_release = 0;
    end
    if (rst_n && awaiting_ready) begin
      if (dsp_ready) begin
        awaiting_ready = 1'b0;
      end else begin
        cycles_since_release++;
        if (cycles_since_release > READY_AFTER_RESET_LIMIT) begin
          fail("dsp_ready not high 300 cycles after reset");
          awaiting_ready = 1'b0;
        end
      end
    end

    // DSP side
    dsp_transfer = rst_n && dsp_valid && dsp_ready;
    if (dsp_transfer && !sending) fail("dsp transfer with no beat offered");
    if (dsp_transfer && send_closes) begin
      if (closed_grids >= grid_count) begin
        fail("more grids closed than the model has");
      end else begin
        close_cycle[closed_grids] = cycle;
        grid_figure[closed_grids] = send_figure;
        closed_grids++;
      end
    end
    if (dsp_transfer && rate_window_open) begin
      if (dsp_data[63:62] != 2'b00 || int'(dsp_data[55:54]) != rate_sector) begin
        fail($sformatf("beat %h timed as a detection of sector %0d", dsp_data, rate_sector));
      end
      if (rate_transfers == 0) rate_first_cycle = cycle;
      rate_last_cycle = cycle;
      rate_transfers++;
    end

    // NPU side
    if (rst_n) begin
      if (stalled && !(npu_valid && npu_data == stalled_data)) begin
        fail($sformatf("npu beat changed while stalled: %h, then valid %0d data %h", stalled_data, npu_valid,
                       npu_data));
      end
      stalled = npu_valid && !npu_ready;
      stalled_data = npu_data;
      if (npu_valid && npu_ready) begin
        check_beat(npu_data);
        if (stall_cycles >= ROUND_ROBIN_STALL && current_grid < closed_grids) begin
          round_robin_left = ROUND_ROBIN_ROUNDS * active_sectors();
          round_robin_skip = ROUND_ROBIN_SKIP;
        end
      end
      stall_cycles = stalled ? stall_cycles + 1 : 0;
    end

    // Sequencer
    dsp_valid <= 1'b0;
    advance = 1'b0;
    if (op_code == OP_SEND && sending && dsp_transfer) begin
      sending = 1'b0;
      advance = 1'b1;
    end else if (op_code == OP_SEND && sending) begin
      dsp_valid <= 1'b1;
    end else if (op_code == OP_FLOOD) begin
      // the same beat again after every transfer, until dsp_ready holds it off
      dsp_valid <= 1'b1;
      flood_held = (dsp_valid && !dsp_ready) ? flood_held + 1 : 0;
      wait_count++;
      if (flood_held >= FLOOD_HELD_CYCLES) begin
        advance = 1'b1;
      end else if (wait_count > wait_limit) begin
        fail($sformatf("dsp_ready still taking beats %0d cycles into the flood", wait_limit));
        advance = 1'b1;
      end
    end else if (op_code == OP_IDLE) begin
      wait_count--;
      advance = (wait_count <= 0);
    end else if (op_code == OP_RESET) begin
      wait_count--;
      if (reset_hold && wait_count == longint'(op_data[31:0]) - 2 && op_index + 1 < op_count + 1
          && stim[op_index + 1][67:64] == OP_SEND) begin
        // offer the first beat after reset while the reset is still on
        sending = 1'b1;
        send_closes = stim[op_index + 1][68];
        send_figure = stim[op_index + 1][69];
        dsp_data <= stim[op_index + 1][63:0];
      end
      if (sending) dsp_valid <= 1'b1;
      if (wait_count <= 0) begin
        rst_n <= 1'b1;
        advance = 1'b1;
      end
    end else if (op_code == OP_WAIT_GRIDS) begin
      wait_count++;
      if (current_grid >= closed_grids) begin
        advance = 1'b1;
      end else if (wait_count > wait_limit) begin
        fail($sformatf("grid %0d not complete %0d cycles after the wait began", current_grid, wait_limit));
        advance = 1'b1;
      end
    end else if (op_code == OP_WAIT_BEATS) begin
      wait_count++;
      if (current_grid >= closed_grids || grid_beats >= int'(op_data[31:0])) begin
        advance = 1'b1;
      end else if (wait_count > 200000) begin
        fail("grid beats stopped");
        advance = 1'b1;
      end
    end else if (op_code == OP_FINISH) begin
      advance = 1'b0;
    end

    // Ops that act at once run in this same cycle
    while (advance && !finished) begin
      advance = 1'b0;
      op_index++;
      op_code = stim[op_index][67:64];
      op_flags = stim[op_index][71:68];
      op_data = stim[op_index][63:0];
      case (op_code)
        OP_SEND: begin
          if (!sending) begin
            sending = 1'b1;
            send_closes = op_flags[0];
            send_figure = op_flags[1];
            dsp_data <= op_data;
          end
          dsp_valid <= 1'b1;
        end
        OP_IDLE: begin
          wait_count = longint'(op_data[31:0]);
          advance = (wait_count <= 0);
        end
        OP_RESET: begin
          if (op_data[31:0] < MIN_RESET_CYCLES) fail("case asks for a reset below the minimum");
          rst_n <= 1'b0;
          wait_count = longint'(op_data[31:0]);
          reset_hold = op_flags[0];
          if (op_flags[1]) begin
            // the held beat stays offered through the reset and is the next op's beat
            if (stim[op_index + 1][67:64] != OP_SEND || stim[op_index + 1][63:0] != dsp_data) begin
              fail("a reset that keeps the offered beat must be followed by that beat");
            end
            sending = 1'b1;
            send_closes = stim[op_index + 1][68];
            send_figure = stim[op_index + 1][69];
          end else begin
            dsp_valid <= 1'b0;
            sending = 1'b0;
          end
          // the model restarts here: grids closed before the reset are lost
          closed_grids = int'(op_data[47:32]);
          current_grid = closed_grids;
          if (current_grid < grid_count) open_grid(current_grid);
          stalled = 1'b0;
        end
        OP_WAIT_GRIDS: begin
          wait_count = 0;
          wait_limit = longint'(op_data[31:0]);
          advance = (current_grid >= closed_grids);
        end
        OP_READY: begin
          ready_mode = int'(op_data[3:0]);
          ready_low_left = longint'(op_data[63:32]);
          advance = 1'b1;
        end
        OP_MARK: begin
          if (op_data[3:0] == MARK_SCATTER_START) begin
            rate_window_open = 1'b1;
            rate_sector = int'(op_data[5:4]);
            rate_expected = int'(op_data[31:16]);
            rate_transfers = 0;
          end else if (op_data[3:0] == MARK_SCATTER_STOP) begin
            close_rate_window();
          end else begin
            print_mark(int'(op_data[3:0]));
          end
          advance = 1'b1;
        end
        OP_WAIT_BEATS: begin
          wait_count = 0;
          advance = (current_grid >= closed_grids || grid_beats >= int'(op_data[31:0]));
        end
        OP_FLOOD: begin
          sending = 1'b1;
          send_closes = 1'b0;
          send_figure = 1'b0;
          dsp_data <= op_data;
          dsp_valid <= 1'b1;
          flood_held = 0;
          wait_count = 0;
          wait_limit = FLOOD_LIMIT;
        end
        OP_FINISH: begin
          finished = 1'b1;
          if (current_grid != closed_grids) fail($sformatf("%0d grids still pending", closed_grids - current_grid));
          if (closed_grids != grid_count) fail($sformatf("%0d grids closed, model has %0d", closed_grids, grid_count));
          if (op_index != op_count) fail("op count differs from the case header");
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL: %0d errors", errors);
          end
          $finish;
        end
        default: begin
          fail($sformatf("bad op %0h at %0d", stim[op_index][71:64], op_index));
          finished = 1'b1;
          $finish;
        end
      endcase
    end

    // NPU ready
    if (ready_mode == READY_LOW) begin
      npu_ready <= 1'b0;
      ready_low_left--;
      if (ready_low_left <= 0) ready_mode = READY_ALWAYS;
    end else if (ready_mode == READY_PATTERN) begin
      // ready high 1 to 7 cycles, then low 1 to 8 cycles, in every combination
      pattern_left--;
      if (pattern_left <= 0) begin
        pattern_high = !pattern_high;
        if (pattern_high) pattern_index++;
        pattern_left = pattern_high ? 1 + pattern_index % 7 : 1 + pattern_index % 8;
      end
      npu_ready <= pattern_high;
    end else begin
      npu_ready <= 1'b1;
    end
  end

endmodule
