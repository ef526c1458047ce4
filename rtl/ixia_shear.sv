module ixia_shear #(
  parameter int SLOPE_BITS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [8:0]                   in_shot,
  input  logic [21:0]                  in_range,
  input  logic signed [SLOPE_BITS-1:0] slope,
  input  logic [21:0]                  origin,
  input  logic [3:0]                   bin_shift,
  output logic                         out_valid,
  output logic [8:0]                   out_bin
);

  localparam int LOW_BITS = SLOPE_BITS + 6;
  localparam int HIGH_BITS = SLOPE_BITS + 5;
  localparam int SUM_BITS = (SLOPE_BITS + 10 > 31 ? SLOPE_BITS + 10 : 31) + 1;
  localparam int HEIGHT_BITS = SUM_BITS - 8;

  // partial products
  logic                        valid_1;
  logic signed [LOW_BITS-1:0]  low_1;
  logic signed [HIGH_BITS-1:0] high_1;
  logic [21:0]                 range_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_1 <= LOW_BITS'($signed({1'b0, in_shot[4:0]}) * slope);
    high_1 <= HIGH_BITS'($signed({1'b0, in_shot[8:5]}) * slope);
    range_1 <= in_range;
  end

  // height above origin
  // The 255 added below the binary point turns the floor of the product into
  // a floor of the whole difference, so one carry-save sum replaces three adders.
  logic                          valid_2;
  logic signed [HEIGHT_BITS-1:0] height_2;
  logic signed [SUM_BITS-1:0]    range_scaled;
  logic signed [SUM_BITS-1:0]    origin_scaled;
  logic signed [HEIGHT_BITS-1:0] height;

  assign range_scaled = SUM_BITS'($signed({1'b0, range_1, 8'hff}));
  assign origin_scaled = SUM_BITS'($signed({1'b0, origin, 8'h00}));
  assign height = HEIGHT_BITS'((range_scaled - origin_scaled - SUM_BITS'(low_1) - (SUM_BITS'(high_1) <<< 5)) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    height_2 <= height;
  end

  // bin and range check
  logic [HEIGHT_BITS-1:0] shifted;
  logic                   in_histogram;

  assign shifted = HEIGHT_BITS'(height_2 >>> bin_shift);
  assign in_histogram = !height_2[HEIGHT_BITS-1] && shifted[HEIGHT_BITS-1:9] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bin <= '0;
    end else begin
      out_valid <= valid_2 && in_histogram;
      out_bin <= shifted[8:0];
    end
  end

endmodule
