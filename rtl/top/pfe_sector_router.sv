// Sector router: a detection to the sector in azimuth[7:6], every other word to all four
module pfe_sector_router (
  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic [3:0]  sector_valid,
  output logic [63:0] sector_word
);

  always_comb begin
    if (!in_valid) begin
      sector_valid = 4'b0000;
    end else if (in_word[63:62] == 2'b00) begin
      sector_valid = 4'b0001 << in_word[55:54];
    end else begin
      sector_valid = 4'b1111;
    end
  end

  assign sector_word = in_word;

endmodule
