module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'h0;
  assign dout1 = 32'h0;

  // shift must leave every macro deselected
  always @(posedge clk0)
    if (csb0 !== 1'b1)
      $display("SRAM SELECTED %m port 0 at %0t", $time);

  always @(posedge clk1)
    if (csb1 !== 1'b1)
      $display("SRAM SELECTED %m port 1 at %0t", $time);

endmodule
