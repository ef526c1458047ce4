module lane_pair_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       scan_mode,
  input logic       in_valid,
  input logic [8:0] in_bin,
  input logic       scan_start,
  input logic [5:0] width,
  input logic       free_valid
);

  logic                   gaps;
  logic                   scan_reading;
  logic                   clear_1;
  logic                   clear_2;
  logic [1:0]             done;
  logic [1:0][20:0]       best_sum;
  logic [1:0][8:0]        best_offset;
  logic [1:0][24:0]       total;
  logic [1:0][5:0]        window_width;
  logic [1:0][7:0]        word_index;
  logic [1:0]             valid_1;
  logic [1:0]             valid_2;
  logic [1:0]             valid_3;
  logic [1:0][20:0]       running_sum;
  logic [1:0][62:0]       stage_1;
  logic [1:0][32:0]       stage_2;
  logic [1:0][31:0]       stage_3;
  logic [1:0][15:0][31:0] line;

`ifdef GAPS
  assign gaps = 1'b1;
`else
  assign gaps = 1'b0;
`endif

  lane_pair pair (.*);

  // edges that both window clocks take: the gate's enable, the same in both
  logic       both;
  logic [4:0] run;
  logic [4:0] depth;
  logic [3:0] entry;
  logic       active;

  assign both = scan_start || clear_2 || valid_1[0] || valid_2[0] || valid_3[0] || done[0];
  assign depth = 5'((window_width[0] + 6'd1) >> 1);
  assign entry = 4'(5'd16 - depth);
  assign active = scan_reading || clear_1 || clear_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 5'd0;
    end else if (!both || scan_start) begin
      run <= 5'd0;
    end else if (run != 5'd16) begin
      run <= run + 5'd1;
    end
  end

  logic first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
    if (first) begin
      assume (!rst_n);
`ifdef GAPS
      // Both delay lines start alike, so that only the gaps can part them.
      assume (line[0] == line[1]);
`endif
    end else begin
      assume (clk != $past(clk));
`ifdef GAPS
      assume (rst_n);
      assume (!scan_en);
      assume (!scan_start);
`endif

      // window outputs
      assert (done[0] == done[1]);
      assert (best_sum[0] == best_sum[1]);
      assert (best_offset[0] == best_offset[1]);
      assert (total[0] == total[1]);
      assert (running_sum[0] == running_sum[1]);

`ifndef GAPS
      // registers with a reset
      assert (window_width[0] == window_width[1]);
      assert (window_width[0] >= 6'd2 && window_width[0] <= 6'd32);
      assert (word_index[0] == word_index[1]);
      assert (valid_1[0] == valid_1[1]);
      assert (valid_2[0] == valid_2[1]);
      assert (valid_3[0] == valid_3[1]);

      // stage data where its valid flag marks it
      if (valid_1[0]) assert (stage_1[0] == stage_1[1]);
      if (valid_2[0]) assert (stage_2[0] == stage_2[1]);
      if (valid_3[0]) assert (stage_3[0] == stage_3[1]);

      // delay line positions loaded within the last run of common edges
      for (int position = 0; position < 16; position++) begin
        if (position < entry ? position + 1 <= run : position - entry + 1 <= run) begin
          assert (line[0][position] == line[1][position]);
        end
      end

      // during a scan the common edges cover every word counted since start
      assert (run <= 5'd16);
      if (active) assert (run >= (word_index[0] > 8'd16 ? 5'd16 : 5'(word_index[0])));
`endif
    end
  end

endmodule
