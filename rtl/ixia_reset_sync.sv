module ixia_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= STAGES'({chain, 1'b1});
    end
  end

  // a shifted 0 in scan mode must not reset the domain
  assign sync_rst_n = scan_mode ? rst_n : chain[STAGES-1];

endmodule
