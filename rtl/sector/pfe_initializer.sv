// Clears the cell maps and the pillar table after reset, one address a cycle
module pfe_initializer (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_enable,
  output logic [7:0] clear_address,
  output logic       done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      done <= 1'b0;
    end else if (!done) begin
      clear_address <= clear_address + 8'd1;
      done <= (clear_address == 8'hFF);
    end
  end

  assign clear_enable = !done;

endmodule
