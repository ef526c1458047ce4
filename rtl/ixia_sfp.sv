module ixia_sfp #(
  parameter int NUM_SLOPES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [31:0] tag_data,
  output logic        tlm_valid,
  input  logic        tlm_ready,
  output logic [31:0] tlm_data,
  output logic        srf_valid,
  input  logic        srf_ready,
  output logic [63:0] srf_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_en,
  input  logic        ring_cap,
  input  logic        ring_upd,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // A photon holds a telemetry credit from its FIFO read until the read
  // decision sees the credit again, nine cycles: read data register,
  // broadcast, three gate stages, queue write, pop, return register and
  // credit count. One photon per cycle with every photon inside the window
  // needs that many credits and queue entries.
  localparam int QUEUE_DEPTH = 9;
  localparam int SHEAR_LATENCY = 3;

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  ixia_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  ixia_reset_sync ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_reset_n)
  );

  // configuration
  logic [NUM_SLOPES*16-1:0] slopes;
  logic [21:0]              origin;
  logic [3:0]               bin_shift;
  logic [5:0]               width;
  logic [15:0]              coef_k;
  logic [15:0]              coef_c;
  logic [9:0]               frame_length;
  logic [8:0]               step_limit;
  logic [8:0]               tlm_width;

  // input and FIFO
  logic        open;
  logic        running;
  logic        accept;
  logic        room_after_accept;
  logic        room_without_accept;
  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  credit_return;
  logic        read_valid;
  logic [31:0] read_data;
  logic        marker_seen;

  ixia_input input_stage (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tag_valid           (tag_valid),
    .tag_ready           (tag_ready),
    .tag_data            (tag_data),
    .open                (open),
    .room_after_accept   (room_after_accept),
    .room_without_accept (room_without_accept),
    .accept              (accept),
    .word_valid          (word_valid),
    .word                (word)
  );

  ixia_fifo #(
    .CREDITS (QUEUE_DEPTH)
  ) fifo (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .accept              (accept),
    .room_after_accept   (room_after_accept),
    .room_without_accept (room_without_accept),
    .write_valid         (word_valid),
    .write_data          (word),
    .running             (running),
    .credit_return       (credit_return),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .marker_seen         (marker_seen)
  );

  // broadcast
  logic        photon_valid;
  logic [8:0]  photon_shot;
  logic [21:0] photon_range;

  ixia_broadcast broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (read_valid),
    .in_data      (read_data),
    .photon_valid (photon_valid),
    .photon_shot  (photon_shot),
    .photon_range (photon_range)
  );

  // histogram lanes
  logic                  scan_start;
  logic [NUM_SLOPES-1:0] bank_done;
  logic [NUM_SLOPES-1:0] window_done;
  logic [NUM_SLOPES*21-1:0] sums;
  logic [NUM_SLOPES*9-1:0]  offsets;
  logic [NUM_SLOPES*25-1:0] totals;

  for (genvar k = 0; k < NUM_SLOPES; k++) begin : lane
    logic        bin_valid;
    logic [8:0]  bin;
    logic        scan_valid;
    logic [31:0] scan_word;

    ixia_shear shear (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (photon_valid),
      .in_shot   (photon_shot),
      .in_range  (photon_range),
      .slope     (slopes[16*k +: 16]),
      .origin    (origin),
      .bin_shift (bin_shift),
      .out_valid (bin_valid),
      .out_bin   (bin)
    );

    // sat_event stays open until the saturation flag is added to the status
    ixia_bank bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .in_valid   (bin_valid),
      .in_bin     (bin),
      .scan_start (scan_start),
      .scan_valid (scan_valid),
      .scan_word  (scan_word),
      .scan_done  (bank_done[k]),
      /* verilator lint_off PINCONNECTEMPTY */
      .sat_event  ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    ixia_window window (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .width       (width),
      .start       (scan_start),
      .word_valid  (scan_valid),
      .word        (scan_word),
      .done        (window_done[k]),
      .best_sum    (sums[21*k +: 21]),
      .best_offset (offsets[9*k +: 9]),
      .total       (totals[25*k +: 25])
    );
  end

  // selection
  logic        select_start;
  logic        select_done;
  logic        select_found;
  logic [3:0]  select_index;
  logic [8:0]  select_offset;
  logic [20:0] select_sum;

  ixia_select #(
    .NUM_SLOPES (NUM_SLOPES)
  ) select (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (select_start),
    .sums    (sums),
    .offsets (offsets),
    .totals  (totals),
    .coef_k  (coef_k),
    .coef_c  (coef_c),
    .done    (select_done),
    .found   (select_found),
    .index   (select_index),
    .offset  (select_offset),
    .sum     (select_sum)
  );

  // tracker
  logic               tracker_init;
  logic               tracker_done;
  logic signed [25:0] centre;
  logic signed [15:0] track_slope;

  ixia_tracker #(
    .NUM_SLOPES (NUM_SLOPES)
  ) tracker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .init         (tracker_init),
    .update       (select_done),
    .found        (select_found),
    .index        (select_index),
    .offset       (select_offset),
    .slopes       (slopes),
    .origin       (origin),
    .bin_shift    (bin_shift),
    .width        (width),
    .frame_length (frame_length),
    .step_limit   (step_limit),
    .centre       (centre),
    .track_slope  (track_slope),
    .done         (tracker_done)
  );

  // telemetry
  logic bounds_load;

  ixia_gate #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) gate (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (photon_valid),
    .in_shot       (photon_shot),
    .in_range      (photon_range),
    .track_slope   (track_slope),
    .centre        (centre),
    .tlm_width     (tlm_width),
    .bin_shift     (bin_shift),
    .bounds_load   (bounds_load),
    .tlm_valid     (tlm_valid),
    .tlm_ready     (tlm_ready),
    .tlm_data      (tlm_data),
    .credit_return (credit_return)
  );

  // frame control
  logic        copy_start;
  logic        copy_busy;
  logic        apply;
  logic        record_load;
  logic [7:0]  frames;
  logic        locked;
  logic [3:0]  slope_index;
  logic [15:0] photons;

  ixia_frame #(
    .NUM_SLOPES    (NUM_SLOPES),
    .SHEAR_LATENCY (SHEAR_LATENCY)
  ) frame (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .marker_seen  (marker_seen),
    .photon_valid (photon_valid),
    .open         (open),
    .running      (running),
    .scan_start   (scan_start),
    .bank_done    (bank_done),
    .window_done  (window_done),
    .srf_valid    (srf_valid),
    .select_start (select_start),
    .select_done  (select_done),
    .select_found (select_found),
    .select_index (select_index),
    .copy_start   (copy_start),
    .copy_busy    (copy_busy),
    .apply        (apply),
    .tracker_init (tracker_init),
    .tracker_done (tracker_done),
    .bounds_load  (bounds_load),
    .record_load  (record_load),
    .frames       (frames),
    .locked       (locked),
    .slope_index  (slope_index),
    .photons      (photons)
  );

  // surface record
  ixia_record record (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (record_load),
    .frame     (frames[6:0]),
    .found     (select_found),
    .index     (select_index),
    .offset    (select_offset),
    .sum       (select_sum),
    .centre    (centre[21:0]),
    .srf_valid (srf_valid),
    .srf_ready (srf_ready),
    .srf_data  (srf_data)
  );

  // register ring
  ixia_ring #(
    .NUM_SLOPES (NUM_SLOPES)
  ) ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .scan_en      (scan_en),
    .ring_en      (ring_en),
    .ring_cap     (ring_cap),
    .ring_upd     (ring_upd),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .copy_start   (copy_start),
    .copy_busy    (copy_busy),
    .apply        (apply),
    .frames       (frames),
    .locked       (locked),
    .slope_index  (slope_index),
    .photons      (photons),
    .slopes       (slopes),
    .origin       (origin),
    .bin_shift    (bin_shift),
    .width        (width),
    .coef_k       (coef_k),
    .coef_c       (coef_c),
    .frame_length (frame_length),
    .step_limit   (step_limit),
    .tlm_width    (tlm_width)
  );

endmodule
