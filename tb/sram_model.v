`timescale 1ns/1ps

// Behavioural model of the 1rw1r 256x32 SRAM macro for the bench and the gate
// simulations. Inputs are registered at the rising edge, the array is written
// and read at the falling edge, and read data is valid 3 ns later until 1 ns
// after the next rising edge. A read of the word written at the same edge
// returns X, since the macro does not define it.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        write_select;
  reg        read0_select;
  reg [3:0]  mask;
  reg [7:0]  address0;
  reg [31:0] data;
  reg        read1_select;
  reg [7:0]  address1;

  // port 0 inputs
  always @(posedge clk0) begin
    write_select <= !csb0 && !web0;
    read0_select <= !csb0 && web0;
    mask <= wmask0;
    address0 <= addr0;
    data <= din0;
    #1 dout0 <= 32'bx;
  end

  // port 1 inputs
  always @(posedge clk1) begin
    read1_select <= !csb1;
    address1 <= addr1;
    #1 dout1 <= 32'bx;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (write_select) begin
      if (mask[0]) mem[address0][7:0] <= data[7:0];
      if (mask[1]) mem[address0][15:8] <= data[15:8];
      if (mask[2]) mem[address0][23:16] <= data[23:16];
      if (mask[3]) mem[address0][31:24] <= data[31:24];
    end
    if (read0_select) begin
      dout0 <= #3 mem[address0];
    end
  end

  // port 1 read
  always @(negedge clk1) begin
    if (read1_select) begin
      if (write_select && address0 == address1) begin
        dout1 <= #3 32'bx;
      end else begin
        dout1 <= #3 mem[address1];
      end
    end
  end

endmodule
