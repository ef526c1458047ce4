module ixia_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [6:0]  frame,
  input  logic        found,
  input  logic [3:0]  index,
  input  logic [8:0]  offset,
  input  logic [20:0] sum,
  input  logic [21:0] centre,
  output logic        srf_valid,
  input  logic        srf_ready,
  output logic [63:0] srf_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srf_valid <= 1'b0;
      srf_data <= '0;
    end else if (load) begin
      srf_valid <= 1'b1;
      srf_data <= {frame, found, index, offset, sum, centre};
    end else if (srf_ready) begin
      srf_valid <= 1'b0;
    end
  end

endmodule
