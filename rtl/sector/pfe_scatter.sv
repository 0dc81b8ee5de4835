// Scatter: writes each detection into its cell's pillar, one point every second cycle.
// A point passes six stages (A to F). A reads the cell-map word, B takes the read data,
// C reads the pillar entry or allocates a new pillar, D writes the map word back and takes the
// entry, E picks the slot and F writes the entry and the point. Map reads fall in A and writes
// in D, pillar-table reads in C and writes in F, so each macro alternates read and write cycles.
// The next point reads both before this one writes them, so B and D take the previous point's
// updated word and entry from the pipeline when they hit the same address.
module pfe_scatter (
  input  logic        clk,
  input  logic        rst_n,

  // detections
  input  logic        push,
  input  logic [63:0] word,
  input  logic [1:0]  frame_number,
  output logic        ready,
  output logic        empty,

  // cell maps, lanes packed as {valid, pillar}
  output logic [1:0]  map_chip_enable,
  output logic        map_write_enable,
  output logic [7:0]  map_address,
  output logic [71:0] map_write_word,
  input  logic [71:0] map_read_word_0,
  input  logic [71:0] map_read_word_1,

  // pillar table
  output logic        table_chip_enable,
  output logic        table_write_enable,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,

  // point banks
  output logic [7:0]  bank_chip_enable,
  output logic [7:0]  bank_address,
  output logic [43:0] bank_write_point,

  // allocator
  output logic        allocate,
  input  logic [7:0]  next_free,
  input  logic        any_free
);

  // Points enter only in cycles of one parity, so stage A always falls on the other.
  logic phase;

  logic        a_valid;
  logic [11:0] a_cell;
  logic [43:0] a_point;

  logic        b_valid;
  logic [11:0] b_cell;
  logic [43:0] b_point;
  logic [71:0] b_word;

  logic        c_valid;
  logic [11:0] c_cell;
  logic [43:0] c_point;
  logic [71:0] c_word;
  logic [8:0]  c_lane;
  logic        c_lookup;
  logic        c_keep;
  logic [71:0] c_new_word;

  logic        d_valid;
  logic        d_write;
  logic        d_keep;
  logic        d_new_pillar;
  logic [11:3] d_cell;
  logic [7:0]  d_pillar;
  logic [43:0] d_point;
  logic [71:0] d_word;
  logic [31:0] d_entry;

  logic        e_valid;
  logic [7:0]  e_pillar;
  logic [43:0] e_point;
  logic [31:0] e_entry;
  logic [2:0]  e_slot;
  logic [31:0] e_new_entry;

  logic        f_valid;
  logic [7:0]  f_pillar;
  logic [2:0]  f_slot;
  logic [43:0] f_point;
  logic [31:0] f_entry;

  logic unused_word_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign ready = !phase;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      d_write <= 1'b0;
      d_keep <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      a_valid <= push && ready;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      d_write <= c_valid && !c_lane[8] && any_free;
      d_keep <= c_keep;
      e_valid <= d_keep;
      f_valid <= e_valid;
    end
  end

  assign empty = !(a_valid || b_valid || c_valid || d_valid || e_valid || f_valid);

  // A: detection fields, cell = {range bin, low azimuth bits}
  always_ff @(posedge clk) begin
    if (push && ready) begin
      a_cell <= {word[61:56], word[53:48]};
      a_point <= {word[11:4], word[23:12], word[31:24], word[39:32], word[47:40]};
    end
  end

  // B: map word, or the word that D writes back in this cycle
  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_cell <= a_cell;
      b_point <= a_point;
    end
  end

  always_comb begin
    if (d_valid && d_cell[11:3] == b_cell[11:3]) begin
      b_word = d_word;
    end else if (b_cell[11]) begin
      b_word = map_read_word_1;
    end else begin
      b_word = map_read_word_0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_cell <= b_cell;
      c_point <= b_point;
      c_word <= b_word;
    end
  end

  // C: look up the pillar, or allocate the lowest free one
  assign c_lane = c_word[9*c_cell[2:0] +: 9];
  assign c_lookup = c_valid && c_lane[8];
  assign allocate = c_valid && !c_lane[8] && any_free;
  assign c_keep = c_lookup || allocate;

  // The new lane and the slot tag below are written through a decode of their index. Yosys
  // turns a part-select write at a variable offset into a select with a negative base, which
  // the netlist simulation in Verilator gets wrong.
  always_comb begin
    c_new_word = c_word;
    for (int lane = 0; lane < 8; lane++) begin
      if (allocate && c_cell[2:0] == 3'(lane)) begin
        c_new_word[9*lane +: 9] = {1'b1, next_free};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_cell <= c_cell[11:3];
      d_point <= c_point;
      d_word <= c_new_word;
      d_pillar <= c_lane[8] ? c_lane[7:0] : next_free;
      d_new_pillar <= !c_lane[8];
    end
  end

  // D: pillar entry, empty for a new pillar, or the entry that F writes in this cycle
  always_comb begin
    if (d_new_pillar) begin
      d_entry = '0;
    end else if (f_valid && f_pillar == d_pillar) begin
      d_entry = f_entry;
    end else begin
      d_entry = table_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (d_keep) begin
      e_pillar <= d_pillar;
      e_point <= d_point;
      e_entry <= d_entry;
    end
  end

  // E: lowest free slot, else the oldest (lowest slot among equal ages). The frame number
  // cannot change under a point in flight, because a START is taken only after the END
  // before it has waited for the scatter to empty.
  always_comb begin
    logic [7:0]      mask;
    logic [7:0][1:0] age;
    logic [7:0]      oldest;
    logic [7:0]      candidates;
    mask = e_entry[7:0];
    for (int slot = 0; slot < 8; slot++) begin
      age[slot] = frame_number - e_entry[8 + 2*slot +: 2];
    end
    for (int slot = 0; slot < 8; slot++) begin
      oldest[slot] = 1'b0;
    end
    for (int level = 0; level < 4; level++) begin
      for (int slot = 0; slot < 8; slot++) begin
        candidates[slot] = (age[slot] == 2'(level));
      end
      if (candidates != 8'h00) begin
        oldest = candidates;
      end
    end
    if (mask != 8'hFF) begin
      candidates = ~mask;
    end else begin
      candidates = oldest;
    end
    e_slot = 3'd7;
    for (int slot = 7; slot >= 0; slot--) begin
      if (candidates[slot]) begin
        e_slot = 3'(slot);
      end
    end
    e_new_entry = e_entry;
    for (int slot = 0; slot < 8; slot++) begin
      if (e_slot == 3'(slot)) begin
        e_new_entry[slot] = 1'b1;
        e_new_entry[8 + 2*slot +: 2] = frame_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      f_pillar <= e_pillar;
      f_point <= e_point;
      f_slot <= e_slot;
      f_entry <= e_new_entry;
    end
  end

  // SRAM ports
  assign map_chip_enable[0] = (a_valid && !a_cell[11]) || (d_write && !d_cell[11]);
  assign map_chip_enable[1] = (a_valid && a_cell[11]) || (d_write && d_cell[11]);
  assign map_write_enable = d_write;
  assign map_address = d_write ? d_cell[10:3] : a_cell[10:3];
  assign map_write_word = d_word;

  assign table_chip_enable = c_lookup || f_valid;
  assign table_write_enable = f_valid;
  assign table_address = f_valid ? f_pillar : c_lane[7:0];
  assign table_write_data = f_entry;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_enable
    assign bank_chip_enable[bank] = f_valid && f_slot == 3'(bank);
  end
  assign bank_address = f_pillar;
  assign bank_write_point = f_point;

  // kind, sector and reserved bits
  assign unused_word_bits = ^{word[63:62], word[55:54], word[3:0]};

endmodule
