module ixia_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  width,
  input  logic        start,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        done,
  output logic [20:0] best_sum,
  output logic [8:0]  best_offset,
  output logic [24:0] total
);

  // clock gate
  logic window_clk;
  logic valid_1;
  logic valid_2;
  logic valid_3;

  ixia_clock_gate gate (
    .clk         (clk),
    .enable      (start || word_valid || valid_1 || valid_2 || valid_3 || done),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // window width, taken at start
  logic [5:0] clamped_width;
  logic [5:0] window_width;
  logic [4:0] depth;
  logic [3:0] entry;
  logic       odd_width;

  always_comb begin
    if (width < 6'd2) begin
      clamped_width = 6'd2;
    end else if (width > 6'd32) begin
      clamped_width = 6'd32;
    end else begin
      clamped_width = width;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_width <= 6'd2;
    end else if (start) begin
      window_width <= clamped_width;
    end
  end

  assign depth = 5'((window_width + 6'd1) >> 1);
  assign entry = 4'(5'd16 - depth);
  assign odd_width = window_width[0];

  // delay line
  // A word enters at position 16 - depth, so the last position holds the word
  // that is depth words old and the one before it the word depth - 1 old.
  // The line shifts on every gated edge, which relies on the words of a scan
  // arriving in consecutive cycles.
  logic [15:0][31:0] line;

  always_ff @(posedge window_clk) begin
    line[0] <= word;
    for (int i = 1; i < 16; i++) begin
      line[i] <= 4'(i) == entry ? word : line[i-1];
    end
  end

  // word index
  logic [7:0] word_index;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (start) begin
      word_index <= '0;
    end else if (word_valid) begin
      word_index <= word_index + 8'd1;
    end
  end

  // stage 1, bin differences
  logic [15:0] new_even;
  logic [15:0] new_odd;
  logic [15:0] old_even;
  logic [15:0] old_odd;
  logic        old_even_inside;
  logic        old_odd_inside;
  logic        even_window_inside;
  logic        odd_window_inside;

  assign new_even = word[15:0];
  assign new_odd = word[31:16];
  assign old_even_inside = word_index >= 8'(depth);
  assign old_odd_inside = word_index >= 8'(depth - 5'(odd_width));
  assign even_window_inside = old_odd_inside;
  assign odd_window_inside = word_index >= 8'(depth - 5'd1);

  always_comb begin
    old_even = odd_width ? line[15][31:16] : line[15][15:0];
    old_odd = odd_width ? line[14][15:0] : line[15][31:16];
    if (!old_even_inside) begin
      old_even = '0;
    end
    if (!old_odd_inside) begin
      old_odd = '0;
    end
  end

  logic               last_1;
  logic [7:0]         index_1;
  logic               even_inside_1;
  logic               odd_inside_1;
  logic signed [16:0] delta_even_1;
  logic signed [17:0] delta_pair_1;
  logic [16:0]        pair_total_1;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= word_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    last_1 <= word_index == 8'd255;
    index_1 <= word_index;
    even_inside_1 <= even_window_inside;
    odd_inside_1 <= odd_window_inside;
    delta_even_1 <= $signed({1'b0, new_even}) - $signed({1'b0, old_even});
    delta_pair_1 <= 18'(new_even) + 18'(new_odd) - 18'(old_even) - 18'(old_odd);
    pair_total_1 <= 17'(new_even) + 17'(new_odd);
  end

  // stage 2, sliding sums and total
  // The running sum covers the window that ends at the odd bin of the last word.
  logic [20:0] running_sum;
  logic [20:0] sum_even_2;
  logic        last_2;
  logic        even_inside_2;
  logic        odd_inside_2;
  logic [8:0]  offset_odd_2;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      running_sum <= '0;
      total <= '0;
    end else begin
      valid_2 <= valid_1;
      if (start) begin
        running_sum <= '0;
        total <= '0;
      end else if (valid_1) begin
        running_sum <= running_sum + 21'(delta_pair_1);
        total <= total + 25'(pair_total_1);
      end
    end
  end

  always_ff @(posedge window_clk) begin
    sum_even_2 <= running_sum + 21'(delta_even_1);
    last_2 <= last_1;
    even_inside_2 <= even_inside_1;
    odd_inside_2 <= odd_inside_1;
    offset_odd_2 <= 9'({index_1, 1'b0} + 9'd2 - 9'(window_width));
  end

  // stage 3, better of the two positions
  logic [20:0] candidate_sum;
  logic [8:0]  candidate_offset;
  logic        candidate_inside;
  logic        last_3;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge window_clk) begin
    last_3 <= last_2;
    candidate_inside <= even_inside_2 || odd_inside_2;
    if (odd_inside_2 && (!even_inside_2 || running_sum > sum_even_2)) begin
      candidate_sum <= running_sum;
      candidate_offset <= offset_odd_2;
    end else begin
      candidate_sum <= sum_even_2;
      candidate_offset <= offset_odd_2 - 9'd1;
    end
  end

  // stage 4, best window
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_offset <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        best_sum <= '0;
        best_offset <= '0;
      end else if (valid_3 && candidate_inside && candidate_sum > best_sum) begin
        best_sum <= candidate_sum;
        best_offset <= candidate_offset;
      end
      done <= valid_3 && last_3;
    end
  end

endmodule
