module ixia_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // port 0 writes only, port 1 reads only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (~(wr_en & ~scan_mode)),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_data),
    .clk1   (clk),
    .csb1   (~(rd_en & ~scan_mode)),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
