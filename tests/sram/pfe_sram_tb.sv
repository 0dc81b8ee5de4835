// Write and read-back test of the three SRAM wrappers with their simulation models
`timescale 1ns/1ps
module pfe_sram_tb;

  logic clk = 1'b0;
  always #0.47 clk = !clk;

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data_128;
  logic [63:0]  read_data_64;
  logic [31:0]  read_data_32;
  integer       errors = 0;

  pfe_sram_256x128 u_sram_128 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data_128)
  );

  pfe_sram_256x64 u_sram_64 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data_64)
  );

  pfe_sram_256x32 u_sram_32 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[31:0]),
    .read_data    (read_data_32)
  );

  task automatic access(input logic write, input logic [7:0] where, input logic [127:0] data);
    chip_enable <= 1'b1;
    write_enable <= write;
    address <= where;
    write_data <= data;
    @(posedge clk);
    chip_enable <= 1'b0;
    write_enable <= 1'b0;
  endtask

  // read data is checked in the cycle after the read
  task automatic check(input logic [127:0] expected, input string step);
    #0.1;
    if (read_data_128 !== expected || read_data_64 !== expected[63:0]
        || read_data_32 !== expected[31:0]) begin
      errors = errors + 1;
      $display("FAIL %s: read %h %h %h, expected %h", step, read_data_128, read_data_64,
               read_data_32, expected);
    end
  endtask

  localparam logic [127:0] PATTERN_A = 128'h0123_4567_89AB_CDEF_F0E1_D2C3_B4A5_9687;
  localparam logic [127:0] PATTERN_B = 128'hA5A5_5A5A_0F0F_F0F0_3C3C_C3C3_6969_9696;

  initial begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
    @(posedge clk);

    // A, B and zero to one address, each read back
    access(1'b1, 8'h5A, PATTERN_A);
    access(1'b0, 8'h5A, '0);
    check(PATTERN_A, "write A");
    access(1'b1, 8'h5A, PATTERN_B);
    access(1'b0, 8'h5A, '0);
    check(PATTERN_B, "write B over A");
    access(1'b1, 8'h5A, '0);
    access(1'b0, 8'h5A, '0);
    check('0, "write zero over B");

    // read in the cycle right after a write to another address
    access(1'b1, 8'h5A, PATTERN_A);
    access(1'b1, 8'h5B, PATTERN_B);
    access(1'b0, 8'h5A, '0);
    check(PATTERN_A, "read after write elsewhere");
    access(1'b0, 8'h5B, '0);
    check(PATTERN_B, "read of the other address");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
