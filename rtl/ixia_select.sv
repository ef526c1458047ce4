module ixia_select #(
  parameter int NUM_SLOPES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [NUM_SLOPES*21-1:0] sums,
  input  logic [NUM_SLOPES*9-1:0]  offsets,
  input  logic [NUM_SLOPES*25-1:0] totals,
  input  logic [15:0]              coef_k,
  input  logic [15:0]              coef_c,
  output logic                     done,
  output logic                     found,
  output logic [3:0]               index,
  output logic [8:0]               offset,
  output logic [20:0]              sum
);

  localparam int LEVELS = $clog2(NUM_SLOPES);
  localparam int LEAVES = 1 << LEVELS;

  logic [NUM_SLOPES-1:0][20:0] sum_table;
  logic [NUM_SLOPES-1:0][8:0]  offset_table;
  logic [NUM_SLOPES-1:0][24:0] total_table;

  assign sum_table = sums;
  assign offset_table = offsets;
  assign total_table = totals;

  // bank sequencer
  logic       issuing;
  logic [3:0] issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_index <= '0;
    end else if (issuing) begin
      issuing <= issue_index != 4'(NUM_SLOPES - 1);
      issue_index <= issue_index + 4'd1;
    end
  end

  // stage 0, background and margin
  logic               valid_0;
  logic [3:0]         index_0;
  logic [24:0]        background_0;
  logic signed [21:0] margin_0;
  logic [20:0]        issue_sum;

  assign issue_sum = sum_table[issue_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    index_0 <= issue_index;
    background_0 <= total_table[issue_index] - 25'(issue_sum);
    margin_0 <= $signed(22'(issue_sum)) - $signed(22'(coef_c));
  end

  // stage 1, partial products
  logic               valid_1;
  logic [3:0]         index_1;
  logic [32:0]        product_low_1;
  logic [32:0]        product_high_1;
  logic signed [21:0] margin_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= index_0;
    product_low_1 <= 33'(background_0) * 33'(coef_k[7:0]);
    product_high_1 <= 33'(background_0) * 33'(coef_k[15:8]);
    margin_1 <= margin_0;
  end

  // stage 2, threshold test
  // S > ((B * K) >> 16) + C is tested as (S - C) * 65536 > B * K, which needs
  // only the sign of one three-input sum.
  logic signed [43:0]    excess;
  logic [NUM_SLOPES-1:0] clears;
  logic                  last_2;

  assign excess = 44'($signed({margin_1, 16'd0})) - 44'(product_low_1) - (44'(product_high_1) << 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clears <= '0;
      last_2 <= 1'b0;
    end else begin
      if (valid_1) begin
        clears[index_1[LEVELS-1:0]] <= excess > 0;
      end
      last_2 <= valid_1 && index_1 == 4'(NUM_SLOPES - 1);
    end
  end

  // compare tree
  // Node n has children 2n and 2n+1, so bank k is leaf LEAVES + k and node 1 is
  // the root. Every level is registered, the root in the result registers.
  logic [2*LEAVES-1:2]       node_valid;
  logic [2*LEAVES-1:2][20:0] node_sum;
  logic [2*LEAVES-1:2][3:0]  node_index;
  logic [2*LEAVES-1:2][8:0]  node_offset;
  logic [LEAVES-1:1]         node_right;

  for (genvar k = 0; k < LEAVES; k++) begin : leaf
    if (k < NUM_SLOPES) begin : bank
      assign node_valid[LEAVES+k] = clears[k];
      assign node_sum[LEAVES+k] = sum_table[k];
      assign node_offset[LEAVES+k] = offset_table[k];
    end else begin : pad
      assign node_valid[LEAVES+k] = 1'b0;
      assign node_sum[LEAVES+k] = '0;
      assign node_offset[LEAVES+k] = '0;
    end
    assign node_index[LEAVES+k] = 4'(k);
  end

  // The sum compare is written as a prefix tree of greater and equal terms
  // because a rippled compare leaves too little slack in a tree stage.
  function automatic logic greater(input logic [20:0] left, input logic [20:0] right);
    logic [31:0] above;
    logic [31:0] equal;
    above = {11'd0, left & ~right};
    equal = {11'h7ff, ~(left ^ right)};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        above[i] = above[i+span] || (equal[i+span] && above[i]);
        equal[i] = equal[i+span] && equal[i];
      end
    end
    return above[0];
  endfunction

  for (genvar n = 1; n < LEAVES; n++) begin : node
    assign node_right[n] = node_valid[2*n+1] && (!node_valid[2*n] || greater(node_sum[2*n+1], node_sum[2*n]));
  end

  for (genvar n = 2; n < LEAVES; n++) begin : inner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node_valid[n] <= 1'b0;
      end else begin
        node_valid[n] <= node_valid[2*n] || node_valid[2*n+1];
      end
    end

    always_ff @(posedge clk) begin
      node_sum[n] <= node_right[n] ? node_sum[2*n+1] : node_sum[2*n];
      node_index[n] <= node_right[n] ? node_index[2*n+1] : node_index[2*n];
      node_offset[n] <= node_right[n] ? node_offset[2*n+1] : node_offset[2*n];
    end
  end

  // tree timing
  logic [LEVELS:1] level_last;
  logic [LEVELS:2] level_delay;

  assign level_last = {level_delay, last_2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_delay <= '0;
    end else begin
      level_delay <= level_last[LEVELS-1:1];
    end
  end

  // root and result
  logic [3:0] root_index;

  assign root_index = node_right[1] ? node_index[3] : node_index[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      found <= 1'b0;
      index <= '0;
      offset <= '0;
      sum <= '0;
    end else begin
      done <= level_last[LEVELS];
      if (level_last[LEVELS]) begin
        found <= node_valid[2] || node_valid[3];
        if (node_valid[2] || node_valid[3]) begin
          index <= root_index;
          offset <= node_right[1] ? node_offset[3] : node_offset[2];
          sum <= node_right[1] ? node_sum[3] : node_sum[2];
        end else begin
          index <= '0;
          offset <= '0;
          sum <= '0;
        end
      end
    end
  end

endmodule
