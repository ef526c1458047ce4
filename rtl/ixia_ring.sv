module ixia_ring #(
  parameter int NUM_SLOPES = 8
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic                     ring_en,
  input  logic                     ring_cap,
  input  logic                     ring_upd,
  input  logic                     ring_sdi,
  output logic                     ring_sdo,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     copy_start,
  output logic                     copy_busy,
  input  logic                     apply,
  input  logic [7:0]               frames,
  input  logic                     locked,
  input  logic [3:0]               slope_index,
  input  logic [15:0]              photons,
  output logic [NUM_SLOPES*16-1:0] slopes,
  output logic [21:0]              origin,
  output logic [3:0]               bin_shift,
  output logic [5:0]               width,
  output logic [15:0]              coef_k,
  output logic [15:0]              coef_c,
  output logic [9:0]               frame_length,
  output logic [8:0]               step_limit,
  output logic [8:0]               tlm_width
);

  localparam int P = 16 * NUM_SLOPES;
  localparam int RING_BITS = P + 128;
  localparam int SHADOW_BITS = P + 96;
  localparam int CONFIG_BITS = P + 92;
  localparam int STATUS_BITS = 29;

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {
    9'd32,
    9'd8,
    10'd400,
    16'd4,
    16'd2048,
    6'd16,
    4'd2,
    22'd0,
    P'(0)
  };

  // ring_clk domain
  logic [RING_BITS-1:0]   shift;
  logic [SHADOW_BITS-1:0] shadow;
  logic                   alive;
  logic                   toggle;
  logic                   request;
  logic                   waiting;
  logic                   acknowledge;
  logic                   acknowledge_seen;
  logic [1:0]             left;
  logic                   first_edge;
  logic                   last_edge;
  logic [STATUS_BITS-1:0] status_hold;
  logic                   load_status;
  logic                   start_capture;
  logic                   shift_clk;
  logic                   shadow_clk;

  // A capture starts at the edge that takes its ring_cap, or at the first edge
  // after the end of the capture in progress, which serves every ring_cap that
  // came while it ran. The request is therefore low for at least one edge
  // between two captures, long enough for the core to see it low and drop the
  // acknowledge. A capture's window ends 4 edges after the edge that starts it
  // with ring_cap, or 3 after the one that starts a capture that waited. Its
  // status is loaded at the first edge of the window from the 2nd on with the
  // acknowledge seen and ring_en low, so that a shift is never mixed with a
  // load. At the 1st edge the synchronizer may still show the acknowledge of
  // the capture before, and the answer to this one is seen at the 3rd. At the
  // window's last edge without the acknowledge the field is loaded with zeros,
  // and the capture ends either way.
  assign last_edge = request && left == 2'd0;
  assign load_status = request && !ring_en && ((acknowledge_seen && !first_edge) || left == 2'd0);
  assign start_capture = (ring_cap || waiting) && !request;
  assign ring_sdo = shift[0];

  ixia_sync acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  ixia_clock_gate shift_gate (
    .clk         (ring_clk),
    .enable      (ring_cap || ring_en || load_status),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  ixia_clock_gate shadow_gate (
    .clk         (ring_clk),
    .enable      (ring_upd),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // shift register
  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else begin
      if (ring_cap) begin
        shift[SHADOW_BITS-1:0] <= shadow;
      end else if (ring_en) begin
        shift[SHADOW_BITS-1:0] <= shift[SHADOW_BITS:1];
      end
      if (load_status) begin
        shift[RING_BITS-1:SHADOW_BITS] <= acknowledge_seen
            ? {status_hold[28:13], 3'b000, status_hold[12:0]} : '0;
      end else if (ring_en && !ring_cap) begin
        shift[RING_BITS-1:SHADOW_BITS] <= {ring_sdi, shift[RING_BITS-1:SHADOW_BITS+1]};
      end
    end
  end

  // shadow
  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= {4'b0000, CONFIG_DEFAULT};
    end else begin
      shadow <= shift[SHADOW_BITS-1:0];
    end
  end

  // update toggle, capture request, capture window and reset state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      alive <= 1'b0;
      toggle <= 1'b0;
      request <= 1'b0;
      waiting <= 1'b0;
      left <= '0;
      first_edge <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (ring_upd) begin
        toggle <= !toggle;
      end
      if (load_status || last_edge) begin
        request <= 1'b0;
      end else if (start_capture) begin
        request <= 1'b1;
      end
      if (start_capture) begin
        left <= ring_cap ? 2'd3 : 2'd2;
      end else if (request) begin
        left <= left - 2'd1;
      end
      first_edge <= start_capture;
      if (start_capture) begin
        waiting <= 1'b0;
      end else if (ring_cap) begin
        waiting <= 1'b1;
      end
    end
  end

  // clk domain
  logic toggle_seen;
  logic toggle_last;
  logic request_seen;
  logic ring_alive;
  logic armed;
  logic answer;

  ixia_sync toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  // reads as a request until the first sample after a core reset
  ixia_sync #(.RESET_VALUE(1'b1)) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  ixia_sync ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive),
    .q     (ring_alive)
  );

  // status snapshot
  // After a core reset the core answers only a request that it has seen low,
  // so that a request from before the reset, which the ring may have seen
  // answered, never rewrites the snapshot.
  assign answer = request_seen && armed && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      status_hold <= {photons, slope_index, locked, frames};
    end
  end

  // configuration transfer
  // From the core reset until copy_start the toggle is only followed, because
  // the shadow may have changed any number of times while the core was down.
  logic                   tracking;
  logic                   toggle_change;
  logic                   capture;
  logic                   keep;
  logic [2:0]             quiet;
  logic                   pending_valid;
  logic [CONFIG_BITS-1:0] staging;
  logic [CONFIG_BITS-1:0] pending;
  logic [CONFIG_BITS-1:0] active;
  logic                   staging_clk;
  logic                   pending_clk;
  logic                   active_clk;

  assign toggle_change = toggle_seen != toggle_last;
  assign capture = ring_alive && (copy_start || (toggle_change && !tracking));
  assign keep = ring_alive && copy_busy && !toggle_change && quiet == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      tracking <= 1'b1;
      copy_busy <= 1'b0;
      quiet <= '0;
      pending_valid <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (copy_start) begin
        tracking <= 1'b0;
      end
      if (capture) begin
        copy_busy <= 1'b1;
        quiet <= '0;
      end else if (!ring_alive || keep) begin
        copy_busy <= 1'b0;
      end else if (copy_busy) begin
        quiet <= quiet + 3'd1;
      end
      if (keep) begin
        pending_valid <= 1'b1;
      end else if (apply) begin
        pending_valid <= 1'b0;
      end
    end
  end

  ixia_clock_gate staging_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  ixia_clock_gate pending_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  ixia_clock_gate active_gate (
    .clk         (clk),
    .enable      (apply && pending_valid),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= shadow[CONFIG_BITS-1:0];
  end

  always_ff @(posedge pending_clk) begin
    pending <= staging;
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= CONFIG_DEFAULT;
    end else begin
      active <= pending;
    end
  end

  assign slopes = active[P-1:0];
  assign origin = active[P+21:P];
  assign bin_shift = active[P+25:P+22];
  assign width = active[P+31:P+26];
  assign coef_k = active[P+47:P+32];
  assign coef_c = active[P+63:P+48];
  assign frame_length = active[P+73:P+64];
  assign step_limit = active[P+82:P+74];
  assign tlm_width = active[P+91:P+83];

endmodule
