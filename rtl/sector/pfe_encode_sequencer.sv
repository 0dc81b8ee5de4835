// Encode sequencer: walks the cell map in cell order at END and feeds the points of each pillar
// to the formatter. The scan reads map words ahead into a two-word queue and takes one lane a
// cycle. For an occupied lane it reads the pillar entry, ages it (drops age-3 points, frees an
// emptied pillar and clears its lane), and queues the pillar. Every lane leaves a token so that
// the output stage can put the cells out in order. The fetch side reads a queued pillar's
// eight bank words at once into staging registers and issues one point every 16/C cycles.
// Points are carried as the encode uses them: {RCS[7:1], Doppler[11:4], z, y, x}.
module pfe_encode_sequencer #(
  parameter int CHANNELS_PER_CYCLE = 2,
  parameter int RESULT_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       frame_number,
  output logic             active,

  // cell maps, lanes packed as {valid, pillar}
  output logic [1:0]       map_chip_enable,
  output logic             map_write_enable,
  output logic [7:0]       map_address,
  output logic [71:0]      map_write_word,
  input  logic [71:0]      map_read_word_0,
  input  logic [71:0]      map_read_word_1,

  // pillar table
  output logic             table_chip_enable,
  output logic             table_write_enable,
  output logic [7:0]       table_address,
  output logic [31:0]      table_write_data,
  input  logic [31:0]      table_read_data,

  // point banks
  output logic [7:0]       bank_chip_enable,
  output logic [7:0]       bank_address,
  input  logic [7:0][38:0] bank_read_points,

  // allocator
  output logic             free_enable,
  output logic [7:0]       free_pillar,

  // cell tokens and result credits
  output logic             token_push,
  output logic             token_occupied,
  input  logic             token_room,
  input  logic             token_empty,
  input  logic             result_pop,

  // points to the formatter
  output logic             point_valid,
  output logic [38:0]      point,
  output logic [1:0]       point_age,
  output logic             point_first,
  output logic             point_last
);

  localparam int GROUPS = (16 + CHANNELS_PER_CYCLE - 1) / CHANNELS_PER_CYCLE;

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd7;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  // map read-ahead
  logic        read_start;
  logic [9:0]  read_index;
  logic        read_pending;
  logic        read_macro;
  logic        word_pop;
  logic [71:0] word_head;
  logic        word_empty;
  logic        word_full;
  logic [1:0]  word_count;

  // lane scan
  logic [8:0]  word_index;
  logic [2:0]  lane;
  logic [8:0]  lane_entry;
  logic        lookup_start;
  logic        lookup;
  logic        step_empty;
  logic        step;
  logic [7:0]  cleared;
  logic [7:0]  cleared_next;
  logic        scan_done;
  logic        writeback;
  logic [8:0]  writeback_index;
  logic [71:0] writeback_word;
  logic [1:0]  expire_tag;
  logic [7:0]  expired;
  logic [7:0]  aged_mask;
  logic        emptied;

  // pillar queue and staging
  logic        queue_empty;
  logic        queue_full;
  logic [31:0] queue_head;
  logic [1:0]  queue_count;
  logic        fetch_start;
  logic        fetching;
  logic [23:0] fetch_entry;
  logic        staging_valid;
  logic        staging_first;
  logic [7:0]  staging_remaining;
  logic [15:0] staging_tags;
  logic [7:0][38:0] staging_points;

  // point issue
  logic        issue;
  logic        issue_last;
  logic [2:0]  issue_slot;
  logic [3:0]  issue_wait;
  logic [2:0]  reserved;
  logic        finished;

  logic unused_fifo_status;

  // encode state
  assign finished = active && scan_done && !writeback && !free_enable && queue_empty && !fetching
                    && !staging_valid && reserved == 3'd0 && token_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finished) begin
      active <= 1'b0;
    end
  end

  // map read-ahead, two words deep
  assign read_start = active && !read_index[9] && !writeback
                      && (word_count == 2'd0 || (word_count == 2'd1 && !read_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_pending <= 1'b0;
    end else begin
      if (start) begin
        read_index <= '0;
      end else if (read_start) begin
        read_index <= read_index + 10'd1;
      end
      read_pending <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_macro <= read_index[8];
    end
  end

  pfe_fifo #(
    .WIDTH (72),
    .DEPTH (2)
  ) u_word_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_pending),
    .push_data (read_macro ? map_read_word_1 : map_read_word_0),
    .pop       (word_pop),
    .pop_data  (word_head),
    .empty     (word_empty),
    .full      (word_full),
    .count     (word_count)
  );

  // lane scan
  assign lane_entry = word_head[9*lane +: 9];
  assign step_empty = active && !word_empty && !lookup && !lane_entry[8] && token_room;
  assign lookup_start = active && !word_empty && !lookup && lane_entry[8] && token_room && !queue_full;
  assign step = step_empty || lookup;
  assign word_pop = step && lane == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
    end else begin
      lookup <= lookup_start;
    end
  end

  // aging: age 3 means a tag one ahead of the frame number
  assign expire_tag = frame_number + 2'd1;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      expired[slot] = table_read_data[slot] && table_read_data[8 + 2*slot +: 2] == expire_tag;
    end
  end

  assign aged_mask = table_read_data[7:0] & ~expired;
  assign emptied = lookup && aged_mask == 8'h00;

  // The free goes to the allocator a cycle late to keep the SRAM output off its bitmap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_enable <= 1'b0;
    end else begin
      free_enable <= emptied;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      free_pillar <= lane_entry[7:0];
    end
  end

  // The aged entry goes back in the cycle its read data arrives, so the next lookup can
  // follow at once.
  assign table_chip_enable = lookup_start || (lookup && expired != 8'h00);
  assign table_write_enable = lookup;
  assign table_address = lane_entry[7:0];
  assign table_write_data = {8'h00, table_read_data[23:8], aged_mask};

  assign token_push = step;
  assign token_occupied = lookup;

  always_comb begin
    cleared_next = cleared;
    cleared_next[lane] = emptied;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      lane <= '0;
      cleared <= '0;
      scan_done <= 1'b0;
      writeback <= 1'b0;
    end else if (start) begin
      word_index <= '0;
      lane <= '0;
      cleared <= '0;
      scan_done <= 1'b0;
      writeback <= 1'b0;
    end else begin
      writeback <= 1'b0;
      if (step) begin
        lane <= lane + 3'd1;
        cleared <= cleared_next;
      end
      if (word_pop) begin
        word_index <= word_index + 9'd1;
        cleared <= '0;
        writeback <= (cleared_next != 8'h00);
        scan_done <= (word_index == 9'h1FF);
      end
    end
  end

  // write-back word with the freed lanes cleared
  always_ff @(posedge clk) begin
    if (word_pop) begin
      writeback_index <= word_index;
      for (int index = 0; index < 8; index++) begin
        writeback_word[9*index +: 9] <= cleared_next[index] ? 9'h000 : word_head[9*index +: 9];
      end
    end
  end

  assign map_chip_enable[0] = (read_start && !read_index[8]) || (writeback && !writeback_index[8]);
  assign map_chip_enable[1] = (read_start && read_index[8]) || (writeback && writeback_index[8]);
  assign map_write_enable = writeback;
  assign map_address = writeback ? writeback_index[7:0] : read_index[7:0];
  assign map_write_word = writeback_word;

  // pillar queue: {pillar, tags, mask}
  pfe_fifo #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_pillar_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lookup),
    .push_data ({lane_entry[7:0], table_read_data[23:0]}),
    .pop       (fetch_start),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // bank fetch into staging
  assign fetch_start = !queue_empty && !fetching && (!staging_valid || (issue && issue_last));

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_enable
    assign bank_chip_enable[bank] = fetch_start && queue_head[bank];
  end
  assign bank_address = queue_head[31:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else begin
      fetching <= fetch_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_entry <= queue_head[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      staging_first <= 1'b0;
      staging_remaining <= '0;
    end else if (fetching) begin
      staging_valid <= 1'b1;
      staging_first <= 1'b1;
      staging_remaining <= fetch_entry[7:0];
    end else if (issue) begin
      staging_valid <= !issue_last;
      staging_first <= 1'b0;
      staging_remaining[issue_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetching) begin
      staging_tags <= fetch_entry[23:8];
      staging_points <= bank_read_points;
    end
  end

  // point issue, one point every GROUPS cycles
  assign issue_slot = lowest_set(staging_remaining);
  assign issue_last = (staging_remaining & ~(8'h01 << issue_slot)) == 8'h00;
  assign issue = staging_valid && issue_wait == 4'd0 && (!staging_first || reserved < 3'(RESULT_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_wait <= '0;
    end else if (issue) begin
      issue_wait <= 4'(GROUPS - 1);
    end else if (issue_wait != 4'd0) begin
      issue_wait <= issue_wait - 4'd1;
    end
  end

  // A cell reserves its result entry when its first point issues, and frees it when the
  // output stage takes the result, so the compute pipeline never has to stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issue && staging_first && !result_pop) begin
      reserved <= reserved + 3'd1;
    end else if (result_pop && !(issue && staging_first)) begin
      reserved <= reserved - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      point <= staging_points[issue_slot];
      point_age <= frame_number - staging_tags[2*issue_slot +: 2];
      point_first <= staging_first;
      point_last <= issue_last;
    end
  end

  assign unused_fifo_status = word_full ^ (|queue_count);

endmodule
