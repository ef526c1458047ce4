// The latch, open while CLK is low, is a register on the global clock, with
// one proof step per clock phase, so GCLK takes the enable of the low phase
// before each rising edge. A real latch gives Yosys a loop through the
// window's valid flags.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg open;

  always @($global_clock) begin
    if (!CLK) begin
      open <= GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
