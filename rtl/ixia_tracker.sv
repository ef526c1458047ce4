module ixia_tracker #(
  parameter int NUM_SLOPES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     init,
  input  logic                     update,
  input  logic                     found,
  input  logic [3:0]               index,
  input  logic [8:0]               offset,
  input  logic [NUM_SLOPES*16-1:0] slopes,
  input  logic [21:0]              origin,
  input  logic [3:0]               bin_shift,
  input  logic [5:0]               width,
  input  logic [9:0]               frame_length,
  input  logic [8:0]               step_limit,
  output logic signed [25:0]       centre,
  output logic signed [15:0]       track_slope,
  output logic                     done
);

  logic [NUM_SLOPES-1:0][15:0] slope_table;

  assign slope_table = slopes;

  // configuration terms
  // These follow the configuration one cycle late. The configuration only
  // changes at a frame start, long before an update, and init is given one
  // cycle after the change.
  logic [5:0]  window_width;
  logic [23:0] step;
  logic [25:0] home;

  always_ff @(posedge clk) begin
    if (width < 6'd2) begin
      window_width <= 6'd2;
    end else if (width > 6'd32) begin
      window_width <= 6'd32;
    end else begin
      window_width <= width;
    end
    step <= 24'({step_limit, 15'd0} >> (5'd15 - 5'(bin_shift)));
    home <= 26'(origin) + (26'd256 << bin_shift);
  end

  // stage 1, chosen slope
  logic               valid_1;
  logic               found_1;
  logic [8:0]         offset_1;
  logic signed [15:0] slope_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      found_1 <= 1'b0;
    end else begin
      valid_1 <= update;
      found_1 <= found;
    end
  end

  always_ff @(posedge clk) begin
    offset_1 <= offset;
    slope_1 <= slope_table[index];
  end

  // stage 2, partial products and window span
  logic               valid_2;
  logic               found_2;
  logic signed [15:0] slope_2;
  logic signed [20:0] low_2;
  logic signed [20:0] high_2;
  logic [9:0]         span_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      found_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      found_2 <= found_1;
    end
  end

  always_ff @(posedge clk) begin
    slope_2 <= slope_1;
    low_2 <= 21'(slope_1 * $signed({1'b0, frame_length[4:0]}));
    high_2 <= 21'(slope_1 * $signed({1'b0, frame_length[9:5]}));
    span_2 <= {offset_1, 1'b0} + 10'(window_width);
  end

  // stage 3, product and window centre in range units
  logic               valid_3;
  logic               found_3;
  logic signed [15:0] slope_3;
  logic signed [25:0] product_3;
  logic [23:0]        span_half_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      found_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      found_3 <= found_2;
    end
  end

  always_ff @(posedge clk) begin
    slope_3 <= slope_2;
    product_3 <= 26'(low_2) + (26'(high_2) <<< 5);
    span_half_3 <= 24'({span_2, 14'd0} >> (5'd15 - 5'(bin_shift)));
  end

  // stage 4, base and advance
  logic               valid_4;
  logic               found_4;
  logic signed [15:0] slope_4;
  logic signed [17:0] advance_4;
  logic [25:0]        base_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      found_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      found_4 <= found_3;
    end
  end

  always_ff @(posedge clk) begin
    slope_4 <= slope_3;
    advance_4 <= 18'(product_3 >>> 8);
    base_4 <= 26'(origin) + 26'(span_half_3);
  end

  // stage 5, target
  logic               valid_5;
  logic               found_5;
  logic signed [15:0] slope_5;
  logic signed [26:0] target_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      found_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      found_5 <= found_4;
    end
  end

  always_ff @(posedge clk) begin
    slope_5 <= slope_4;
    target_5 <= $signed({1'b0, base_4}) + 27'(advance_4);
  end

  // stage 6, distance to the target
  logic               valid_6;
  logic               found_6;
  logic signed [15:0] slope_6;
  logic signed [26:0] distance_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      found_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      found_6 <= found_5;
    end
  end

  always_ff @(posedge clk) begin
    slope_6 <= slope_5;
    distance_6 <= target_5 - 27'(centre);
  end

  // stage 7, step limit
  logic               valid_7;
  logic               found_7;
  logic signed [15:0] slope_7;
  logic signed [26:0] distance_7;
  logic               above_7;
  logic               below_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      found_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
      found_7 <= found_6;
    end
  end

  always_ff @(posedge clk) begin
    slope_7 <= slope_6;
    distance_7 <= distance_6;
    above_7 <= distance_6 > $signed({3'b0, step});
    below_7 <= distance_6 < -$signed({3'b0, step});
  end

  // stage 8, new centre
  logic signed [26:0] move;

  always_comb begin
    if (above_7) begin
      move = $signed({3'b0, step});
    end else if (below_7) begin
      move = -$signed({3'b0, step});
    end else begin
      move = distance_7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      track_slope <= '0;
      done <= 1'b0;
    end else begin
      if (init) begin
        centre <= $signed(home);
        track_slope <= '0;
      end else if (valid_7 && found_7) begin
        centre <= 26'(27'(centre) + move);
        track_slope <= slope_7;
      end
      done <= valid_7;
    end
  end

endmodule
