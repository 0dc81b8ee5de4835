// Egress merge: round-robin over the four egress stations onto the NPU port.
// Once a partition's last-cell beat (bit 140) is taken, that partition waits
// until all four have sent theirs, so no beat of the next grid overtakes the
// current one. The beat that completes the four carries bit 143, the next one
// taken bit 142. Taken beats pass a beat register and then the output register
// with a skid entry, so neither the arbiter nor the select mux sees npu_ready.
module pfe_egress_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 test_mode,
  input  logic [3:0]           head_valid,
  input  logic [3:0][140:0]    head_data,
  output logic [3:0]           head_pop,
  output logic                 npu_valid,
  output logic [143:0]         npu_data,
  input  logic                 npu_ready
);

  logic               output_clk;
  logic [3:0]         finished;
  logic               first_pending;
  logic [1:0]         last_grant;
  logic [3:0]         eligible;
  logic [3:0]         grant;
  logic [1:0]         grant_index;
  logic               take;
  logic [140:0]       selected;
  logic               completes;
  logic [143:0]       beat;
  logic               beat_valid;
  logic [143:0]       beat_data;
  logic               skid_valid;
  logic [143:0]       skid_data;
  logic               output_free;

  // round-robin arbiter
  assign eligible = head_valid & ~finished;

  always_comb begin
    grant = 4'b0000;
    grant_index = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      if (grant == 4'b0000 && eligible[2'(last_grant + 2'(offset))]) begin
        grant_index = 2'(last_grant + 2'(offset));
        grant[grant_index] = 1'b1;
      end
    end
  end

  assign take = (eligible != 4'b0000) && (!beat_valid || !skid_valid);
  assign head_pop = take ? grant : 4'b0000;

  always_comb begin
    selected = '0;
    for (int sector = 0; sector < 4; sector++) begin
      selected = selected | (head_data[sector] & {141{grant[sector]}});
    end
  end

  // grid barrier and flags
  assign completes = selected[140] && ((finished | grant) == 4'b1111);
  assign beat = {completes, first_pending, grant_index, selected[139:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 4'b0000;
      first_pending <= 1'b1;
      last_grant <= 2'd3;
    end else if (take) begin
      if (completes) begin
        finished <= 4'b0000;
      end else if (selected[140]) begin
        finished <= finished | grant;
      end
      first_pending <= completes;
      last_grant <= grant_index;
    end
  end

  // beat register, output register and skid
  assign output_free = !npu_valid || npu_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      npu_valid <= 1'b0;
    end else begin
      beat_valid <= take || (beat_valid && skid_valid && !output_free);
      if (output_free) begin
        npu_valid <= skid_valid || beat_valid;
        skid_valid <= skid_valid && beat_valid;
      end else begin
        skid_valid <= skid_valid || beat_valid;
      end
    end
  end

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take || beat_valid || skid_valid),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (take) begin
      beat_data <= beat;
    end
    if (output_free) begin
      npu_data <= skid_valid ? skid_data : beat_data;
    end
    if (skid_valid ? output_free : !output_free) begin
      skid_data <= beat_data;
    end
  end

endmodule
