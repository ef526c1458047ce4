module lane_pair (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic                   in_valid,
  input  logic [8:0]             in_bin,
  input  logic                   scan_start,
  input  logic [5:0]             width,
  input  logic                   gaps,
  input  logic                   free_valid,
  output logic                   scan_reading,
  output logic                   clear_1,
  output logic                   clear_2,
  output logic [1:0]             done,
  output logic [1:0][20:0]       best_sum,
  output logic [1:0][8:0]        best_offset,
  output logic [1:0][24:0]       total,
  output logic [1:0][5:0]        window_width,
  output logic [1:0][7:0]        word_index,
  output logic [1:0]             valid_1,
  output logic [1:0]             valid_2,
  output logic [1:0]             valid_3,
  output logic [1:0][20:0]       running_sum,
  output logic [1:0][62:0]       stage_1,
  output logic [1:0][32:0]       stage_2,
  output logic [1:0][31:0]       stage_3,
  output logic [1:0][15:0][31:0] line
);

  logic        scan_valid;
  logic [31:0] scan_word;
  logic        scan_done;
  logic        sat_event;
  logic        word_valid;

  ixia_bank bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .in_valid   (in_valid),
    .in_bin     (in_bin),
    .scan_start (scan_start),
    .scan_valid (scan_valid),
    .scan_word  (scan_word),
    .scan_done  (scan_done),
    .sat_event  (sat_event)
  );

  // words from the bank, or with gaps from a free input
  assign word_valid = gaps ? free_valid : scan_valid;

  ixia_window gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .width       (width),
    .start       (scan_start),
    .word_valid  (word_valid),
    .word        (scan_word),
    .done        (done[0]),
    .best_sum    (best_sum[0]),
    .best_offset (best_offset[0]),
    .total       (total[0])
  );

  // scan_en reaches only the clock gate's test pin, so this window is open
  // in every functional cycle
  ixia_window free_running (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (!scan_en),
    .width       (width),
    .start       (scan_start),
    .word_valid  (word_valid),
    .word        (scan_word),
    .done        (done[1]),
    .best_sum    (best_sum[1]),
    .best_offset (best_offset[1]),
    .total       (total[1])
  );

  // window state
  assign scan_reading = bank.scan_reading;
  assign clear_1 = bank.clear_1;
  assign clear_2 = bank.clear_2;

  assign window_width = {free_running.window_width, gated.window_width};
  assign word_index = {free_running.word_index, gated.word_index};
  assign valid_1 = {free_running.valid_1, gated.valid_1};
  assign valid_2 = {free_running.valid_2, gated.valid_2};
  assign valid_3 = {free_running.valid_3, gated.valid_3};
  assign running_sum = {free_running.running_sum, gated.running_sum};
  assign line = {free_running.line, gated.line};

  assign stage_1[0] = {gated.last_1, gated.index_1, gated.even_inside_1, gated.odd_inside_1,
                       gated.delta_even_1, gated.delta_pair_1, gated.pair_total_1};
  assign stage_1[1] = {free_running.last_1, free_running.index_1, free_running.even_inside_1,
                       free_running.odd_inside_1, free_running.delta_even_1, free_running.delta_pair_1,
                       free_running.pair_total_1};
  assign stage_2[0] = {gated.sum_even_2, gated.last_2, gated.even_inside_2, gated.odd_inside_2,
                       gated.offset_odd_2};
  assign stage_2[1] = {free_running.sum_even_2, free_running.last_2, free_running.even_inside_2,
                       free_running.odd_inside_2, free_running.offset_odd_2};
  assign stage_3[0] = {gated.last_3, gated.candidate_inside, gated.candidate_sum, gated.candidate_offset};
  assign stage_3[1] = {free_running.last_3, free_running.candidate_inside, free_running.candidate_sum,
                       free_running.candidate_offset};

endmodule
