module ixia_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        photon_valid,
  output logic [8:0]  photon_shot,
  output logic [21:0] photon_range
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_valid <= 1'b0;
    end else begin
      photon_valid <= in_valid && !in_data[31];
    end
  end

  always_ff @(posedge clk) begin
    photon_shot <= in_data[30:22];
    photon_range <= in_data[21:0];
  end

endmodule
