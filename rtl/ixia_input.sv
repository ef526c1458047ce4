module ixia_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [31:0] tag_data,
  input  logic        open,
  input  logic        room_after_accept,
  input  logic        room_without_accept,
  output logic        accept,
  output logic        word_valid,
  output logic [31:0] word
);

  assign accept = tag_valid && tag_ready;

  // tag_valid arrives late, so it only selects between two precomputed ready values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      tag_ready <= open && (accept ? room_after_accept : room_without_accept);
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word <= tag_data;
  end

endmodule
