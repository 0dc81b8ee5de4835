// Kilifi-PFE partition: one azimuth sector of 4,096 cells with its own eleven SRAM macros.
// Detections are scattered into pillars as they arrive. At END the sector stops taking words,
// encodes its grid and streams one beat per cell in ascending cell order, then resumes.
// Every port is registered here. The SRAM ports go to the initializer after reset, to the
// encode while it runs and to the scatter otherwise.
module pfe_sector #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [140:0] out_data,
  input  logic         out_ready,
  output logic         idle,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int INPUT_DEPTH = 8;
  localparam int RESULT_DEPTH = 2;

  localparam logic [1:0] KIND_DETECTION = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;
  localparam logic [1:0] KIND_CONFIG = 2'b11;

  logic reset_n;

  // port registers
  logic         in_valid_q;
  logic [63:0]  in_data_q;
  logic         out_ready_q;
  logic [11:0]  out_cell;

  // input FIFO and word dispatch
  logic [63:0]  word;
  logic         input_empty;
  logic         input_full;
  logic [3:0]   input_count;
  logic         input_pop;
  logic [1:0]   kind;
  logic         take_detection;
  logic         take_start;
  logic         take_config;
  logic         take_end;
  logic         encode_start;

  // configuration
  logic [1:0]        frame_number;
  logic              frame_open;
  logic [15:0][47:0] weights;
  logic [15:0][15:0] biases;
  logic [3:0]        shift;
  logic [3:1][39:0]  poses;

  // initializer
  logic        clear_enable;
  logic [7:0]  clear_address;
  logic        init_done;

  // scatter
  logic        scatter_ready;
  logic        scatter_empty;
  logic [1:0]  scatter_map_chip_enable;
  logic        scatter_map_write_enable;
  logic [7:0]  scatter_map_address;
  logic [71:0] scatter_map_write_word;
  logic        scatter_table_chip_enable;
  logic        scatter_table_write_enable;
  logic [7:0]  scatter_table_address;
  logic [31:0] scatter_table_write_data;
  logic [7:0]  scatter_bank_chip_enable;
  logic [7:0]  scatter_bank_address;
  logic [43:0] scatter_bank_write_point;
  logic        allocate;

  // allocator
  logic [7:0]  next_free;
  logic        any_free;
  logic        free_enable;
  logic [7:0]  free_pillar;

  // encode
  logic        encode_active;
  logic [1:0]  encode_map_chip_enable;
  logic        encode_map_write_enable;
  logic [7:0]  encode_map_address;
  logic [71:0] encode_map_write_word;
  logic        encode_table_chip_enable;
  logic        encode_table_write_enable;
  logic [7:0]  encode_table_address;
  logic [31:0] encode_table_write_data;
  logic [7:0]  encode_bank_chip_enable;
  logic [7:0]  encode_bank_address;
  logic        token_push;
  logic        token_occupied;
  logic        token_room;
  logic        token_empty;
  logic        result_pop;
  logic        point_valid;
  logic [38:0] point;
  logic [1:0]  point_age;
  logic        point_first;
  logic        point_last;
  logic        feature_valid;
  logic [47:0] features;
  logic        feature_first;
  logic        feature_last;
  logic        sum_valid;
  logic [3:0]  sum_group;
  logic        sum_first;
  logic        sum_last;
  logic [CHANNELS_PER_CYCLE-1:0][18:0] sums;
  logic        beat_valid;
  logic [127:0] beat;

  // output
  logic         output_pop;
  logic [127:0] output_beat;
  logic         output_empty;
  logic         output_stage_empty;

  // SRAM ports
  logic [1:0]        map_chip_enable;
  logic              map_write_enable;
  logic [7:0]        map_address;
  logic [71:0]       map_write_word;
  logic [127:0]      map_write_data;
  logic [1:0][127:0] map_read_data;
  logic [1:0][71:0]  map_read_word;
  logic              table_chip_enable;
  logic              table_write_enable;
  logic [7:0]        table_address;
  logic [31:0]       table_write_data;
  logic [31:0]       table_read_data;
  logic [7:0]        bank_chip_enable;
  logic              bank_write_enable;
  logic [7:0]        bank_address;
  logic [63:0]       bank_write_data;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0][38:0]  bank_read_points;

  logic unused_inputs;

  // reset register
  pfe_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // input port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_data_q <= in_data;
    end
  end

  pfe_fifo #(
    .WIDTH (64),
    .DEPTH (INPUT_DEPTH)
  ) u_input_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (in_valid_q),
    .push_data (in_data_q),
    .pop       (input_pop),
    .pop_data  (word),
    .empty     (input_empty),
    .full      (input_full),
    .count     (input_count)
  );

  // Once in_ready is computed, up to five more beats can reach the FIFO: one cycle for our
  // ready register, two before the spine acts on it, the spine's port register and ours. Ready
  // therefore asks for five free entries, counting the beat already in in_valid_q.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= init_done && ({1'b0, input_count} + {4'h0, in_valid_q}) <= 5'(INPUT_DEPTH - 5);
    end
  end

  // word dispatch
  assign kind = word[63:62];
  assign take_detection = !input_empty && !encode_active && kind == KIND_DETECTION
                          && (scatter_ready || !frame_open);
  assign take_start = !input_empty && !encode_active && kind == KIND_START && !frame_open;
  assign take_config = !input_empty && !encode_active && kind == KIND_CONFIG;
  assign take_end = !input_empty && !encode_active && kind == KIND_END
                    && (scatter_empty || !frame_open);
  assign input_pop = take_detection || take_start || take_config || take_end;

  // END, or a START while a frame is open, closes the frame once the scatter is empty. The
  // START stays in the FIFO and is taken after the encode.
  assign encode_start = !input_empty && !encode_active && frame_open && scatter_empty
                        && (kind == KIND_END || kind == KIND_START);

  pfe_config u_config (
    .clk          (clk),
    .rst_n        (reset_n),
    .word         (word),
    .take_start   (take_start),
    .take_config  (take_config),
    .close_frame  (encode_start),
    .frame_number (frame_number),
    .frame_open   (frame_open),
    .weights      (weights),
    .biases       (biases),
    .shift        (shift),
    .poses        (poses)
  );

  pfe_initializer u_initializer (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear_enable  (clear_enable),
    .clear_address (clear_address),
    .done          (init_done)
  );

  pfe_scatter u_scatter (
    .clk                (clk),
    .rst_n              (reset_n),
    .push               (take_detection && frame_open),
    .word               (word),
    .frame_number       (frame_number),
    .ready              (scatter_ready),
    .empty              (scatter_empty),
    .map_chip_enable    (scatter_map_chip_enable),
    .map_write_enable   (scatter_map_write_enable),
    .map_address        (scatter_map_address),
    .map_write_word     (scatter_map_write_word),
    .map_read_word_0    (map_read_word[0]),
    .map_read_word_1    (map_read_word[1]),
    .table_chip_enable  (scatter_table_chip_enable),
    .table_write_enable (scatter_table_write_enable),
    .table_address      (scatter_table_address),
    .table_write_data   (scatter_table_write_data),
    .table_read_data    (table_read_data),
    .bank_chip_enable   (scatter_bank_chip_enable),
    .bank_address       (scatter_bank_address),
    .bank_write_point   (scatter_bank_write_point),
    .allocate           (allocate),
    .next_free          (next_free),
    .any_free           (any_free)
  );

  pfe_allocator u_allocator (
    .clk         (clk),
    .rst_n       (reset_n),
    .allocate    (allocate),
    .free_enable (free_enable),
    .free_pillar (free_pillar),
    .next_free   (next_free),
    .any_free    (any_free)
  );

  pfe_encode_sequencer #(
    .CHANNELS_PER_CYCLE (CHANNELS_PER_CYCLE),
    .RESULT_DEPTH       (RESULT_DEPTH)
  ) u_encode_sequencer (
    .clk                (clk),
    .rst_n              (reset_n),
    .start              (encode_start),
    .frame_number       (frame_number),
    .active             (encode_active),
    .map_chip_enable    (encode_map_chip_enable),
    .map_write_enable   (encode_map_write_enable),
    .map_address        (encode_map_address),
    .map_write_word     (encode_map_write_word),
    .map_read_word_0    (map_read_word[0]),
    .map_read_word_1    (map_read_word[1]),
    .table_chip_enable  (encode_table_chip_enable),
    .table_write_enable (encode_table_write_enable),
    .table_address      (encode_table_address),
    .table_write_data   (encode_table_write_data),
    .table_read_data    (table_read_data),
    .bank_chip_enable   (encode_bank_chip_enable),
    .bank_address       (encode_bank_address),
    .bank_read_points   (bank_read_points),
    .free_enable        (free_enable),
    .free_pillar        (free_pillar),
    .token_push         (token_push),
    .token_occupied     (token_occupied),
    .token_room         (token_room),
    .token_empty        (token_empty),
    .result_pop         (result_pop),
    .point_valid        (point_valid),
    .point              (point),
    .point_age          (point_age),
    .point_first        (point_first),
    .point_last         (point_last)
  );

  pfe_formatter u_formatter (
    .clk           (clk),
    .rst_n         (reset_n),
    .poses         (poses),
    .point_valid   (point_valid),
    .point         (point),
    .point_age     (point_age),
    .point_first   (point_first),
    .point_last    (point_last),
    .feature_valid (feature_valid),
    .features      (features),
    .feature_first (feature_first),
    .feature_last  (feature_last)
  );

  pfe_matrix_array #(
    .CHANNELS_PER_CYCLE (CHANNELS_PER_CYCLE)
  ) u_matrix_array (
    .clk           (clk),
    .rst_n         (reset_n),
    .weights       (weights),
    .biases        (biases),
    .feature_valid (feature_valid),
    .features      (features),
    .feature_first (feature_first),
    .feature_last  (feature_last),
    .sum_valid     (sum_valid),
    .sum_group     (sum_group),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .sums          (sums)
  );

  pfe_relu_max #(
    .CHANNELS_PER_CYCLE (CHANNELS_PER_CYCLE)
  ) u_relu_max (
    .clk        (clk),
    .rst_n      (reset_n),
    .shift      (shift),
    .sum_valid  (sum_valid),
    .sum_group  (sum_group),
    .sum_first  (sum_first),
    .sum_last   (sum_last),
    .sums       (sums),
    .beat_valid (beat_valid),
    .beat       (beat)
  );

  pfe_output_stage #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_output_stage (
    .clk            (clk),
    .rst_n          (reset_n),
    .token_push     (token_push),
    .token_occupied (token_occupied),
    .token_room     (token_room),
    .token_empty    (token_empty),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .result_pop     (result_pop),
    .output_pop     (output_pop),
    .output_beat    (output_beat),
    .output_empty   (output_empty),
    .empty          (output_stage_empty)
  );

  // output port registers, sending only while the registered out_ready is high
  assign output_pop = out_ready_q && !output_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_ready_q <= 1'b0;
      out_valid <= 1'b0;
      out_cell <= '0;
    end else begin
      out_ready_q <= out_ready;
      out_valid <= output_pop;
      if (output_pop) begin
        out_cell <= out_cell + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_pop) begin
      out_data <= {out_cell == 12'hFFF, out_cell, output_beat};
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= init_done && !in_valid_q && input_empty && scatter_empty && !encode_active
              && output_stage_empty && !out_valid;
    end
  end

  // SRAM port select
  always_comb begin
    if (clear_enable) begin
      map_chip_enable = 2'b11;
      map_write_enable = 1'b1;
      map_address = clear_address;
      map_write_word = '0;
      table_chip_enable = 1'b1;
      table_write_enable = 1'b1;
      table_address = clear_address;
      table_write_data = '0;
    end else if (encode_active) begin
      map_chip_enable = encode_map_chip_enable;
      map_write_enable = encode_map_write_enable;
      map_address = encode_map_address;
      map_write_word = encode_map_write_word;
      table_chip_enable = encode_table_chip_enable;
      table_write_enable = encode_table_write_enable;
      table_address = encode_table_address;
      table_write_data = encode_table_write_data;
    end else begin
      map_chip_enable = scatter_map_chip_enable;
      map_write_enable = scatter_map_write_enable;
      map_address = scatter_map_address;
      map_write_word = scatter_map_write_word;
      table_chip_enable = scatter_table_chip_enable;
      table_write_enable = scatter_table_write_enable;
      table_address = scatter_table_address;
      table_write_data = scatter_table_write_data;
    end
  end

  always_comb begin
    if (encode_active) begin
      bank_chip_enable = encode_bank_chip_enable;
      bank_write_enable = 1'b0;
      bank_address = encode_bank_address;
    end else begin
      bank_chip_enable = scatter_bank_chip_enable;
      bank_write_enable = 1'b1;
      bank_address = scatter_bank_address;
    end
  end

  assign bank_write_data = {20'h00000, scatter_bank_write_point};

  // map lanes: bit 15 valid, bits 7:0 pillar, the rest zero
  for (genvar lane = 0; lane < 8; lane++) begin : g_map_lane
    assign map_write_data[16*lane +: 16] = {map_write_word[9*lane + 8], 7'h00, map_write_word[9*lane +: 8]};
    assign map_read_word[0][9*lane +: 9] = {map_read_data[0][16*lane + 15], map_read_data[0][16*lane +: 8]};
    assign map_read_word[1][9*lane +: 9] = {map_read_data[1][16*lane + 15], map_read_data[1][16*lane +: 8]};
  end

  // the encode keeps RCS[7:1], Doppler[11:4], z, y and x of each point
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_point
    assign bank_read_points[bank] = {bank_read_data[bank][43:37], bank_read_data[bank][35:28],
                                     bank_read_data[bank][23:0]};
  end

  // macros
  pfe_sram_256x128 u_cell_map_0 (
    .clk          (clk),
    .chip_enable  (map_chip_enable[0]),
    .write_enable (map_write_enable),
    .address      (map_address),
    .write_data   (map_write_data),
    .read_data    (map_read_data[0])
  );

  pfe_sram_256x128 u_cell_map_1 (
    .clk          (clk),
    .chip_enable  (map_chip_enable[1]),
    .write_enable (map_write_enable),
    .address      (map_address),
    .write_data   (map_write_data),
    .read_data    (map_read_data[1])
  );

  pfe_sram_256x32 u_pillar_table (
    .clk          (clk),
    .chip_enable  (table_chip_enable),
    .write_enable (table_write_enable),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  pfe_sram_256x64 u_point_bank_0 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  pfe_sram_256x64 u_point_bank_1 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  pfe_sram_256x64 u_point_bank_2 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  pfe_sram_256x64 u_point_bank_3 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  pfe_sram_256x64 u_point_bank_4 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[4]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[4])
  );

  pfe_sram_256x64 u_point_bank_5 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[5]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[5])
  );

  pfe_sram_256x64 u_point_bank_6 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[6]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[6])
  );

  pfe_sram_256x64 u_point_bank_7 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[7]),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[7])
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  assign unused_inputs = test_mode ^ scan_en ^ (^scan_in) ^ input_full;

endmodule
