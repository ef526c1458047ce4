module ixia_frame #(
  parameter int NUM_SLOPES = 8,
  parameter int SHEAR_LATENCY = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  marker_seen,
  input  logic                  photon_valid,
  output logic                  open,
  output logic                  running,
  output logic                  scan_start,
  input  logic [NUM_SLOPES-1:0] bank_done,
  input  logic [NUM_SLOPES-1:0] window_done,
  input  logic                  srf_valid,
  output logic                  select_start,
  input  logic                  select_done,
  input  logic                  select_found,
  input  logic [3:0]            select_index,
  output logic                  copy_start,
  input  logic                  copy_busy,
  output logic                  apply,
  output logic                  tracker_init,
  input  logic                  tracker_done,
  output logic                  bounds_load,
  output logic                  record_load,
  output logic [7:0]            frames,
  output logic                  locked,
  output logic [3:0]            slope_index,
  output logic [15:0]           photons
);

  typedef enum logic [3:0] {
    CLEAR,
    CLEAR_WAIT,
    COPY,
    COPY_WAIT,
    APPLY,
    SETTLE,
    INIT,
    RUN,
    DRAIN,
    SCAN_WAIT,
    SELECT,
    TRACK,
    FINISH
  } state_t;

  // The last photon ahead of the marker leaves the broadcast register when the
  // marker is seen, and its bank write is issued this many cycles later.
  localparam int DRAIN_CYCLES = SHEAR_LATENCY + 2;

  state_t                state;
  logic [2:0]            drain_count;
  logic [NUM_SLOPES-1:0] bank_seen;
  logic [NUM_SLOPES-1:0] window_seen;
  logic                  banks_cleared;
  logic                  windows_in;
  logic [15:0]           photon_count;

  // the record takes the frame number before the count steps
  assign record_load = state == TRACK && tracker_done;

  assign banks_cleared = &(bank_seen | bank_done);
  assign windows_in = &(window_seen | window_done);

  // done flags of the scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_seen <= '0;
      window_seen <= '0;
    end else if (scan_start) begin
      bank_seen <= '0;
      window_seen <= '0;
    end else begin
      bank_seen <= bank_seen | bank_done;
      window_seen <= window_seen | window_done;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      drain_count <= '0;
      open <= 1'b0;
      running <= 1'b0;
      scan_start <= 1'b0;
      select_start <= 1'b0;
      copy_start <= 1'b0;
      apply <= 1'b0;
      tracker_init <= 1'b0;
      bounds_load <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      select_start <= 1'b0;
      copy_start <= 1'b0;
      apply <= 1'b0;
      tracker_init <= 1'b0;
      bounds_load <= 1'b0;
      case (state)
        CLEAR: begin
          scan_start <= 1'b1;
          state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (!scan_start && banks_cleared) begin
            copy_start <= 1'b1;
            state <= COPY;
          end
        end
        COPY: begin
          state <= COPY_WAIT;
        end
        COPY_WAIT: begin
          if (!copy_busy) begin
            apply <= 1'b1;
            state <= APPLY;
          end
        end
        APPLY: begin
          state <= SETTLE;
        end
        SETTLE: begin
          tracker_init <= 1'b1;
          state <= INIT;
        end
        INIT: begin
          bounds_load <= 1'b1;
          open <= 1'b1;
          running <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (marker_seen) begin
            running <= 1'b0;
            drain_count <= 3'(DRAIN_CYCLES - 1);
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == '0) begin
            scan_start <= 1'b1;
            state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (!scan_start && windows_in && !srf_valid) begin
            select_start <= 1'b1;
            state <= SELECT;
          end
        end
        SELECT: begin
          if (select_done) begin
            state <= TRACK;
          end
        end
        TRACK: begin
          if (tracker_done) begin
            apply <= 1'b1;
            running <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
          bounds_load <= 1'b1;
          state <= RUN;
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // status, updated together at the frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_count <= '0;
      photons <= '0;
      frames <= '0;
      locked <= 1'b0;
      slope_index <= '0;
    end else if (record_load) begin
      photon_count <= '0;
      photons <= photon_count;
      frames <= frames + 8'd1;
      locked <= select_found;
      if (select_found) begin
        slope_index <= select_index;
      end
    end else if (photon_valid && photon_count != 16'hffff) begin
      photon_count <= photon_count + 16'd1;
    end
  end

endmodule
