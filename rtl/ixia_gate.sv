module ixia_gate #(
  parameter int QUEUE_DEPTH = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [8:0]         in_shot,
  input  logic [21:0]        in_range,
  input  logic signed [15:0] track_slope,
  input  logic signed [25:0] centre,
  input  logic [8:0]         tlm_width,
  input  logic [3:0]         bin_shift,
  input  logic               bounds_load,
  output logic               tlm_valid,
  input  logic               tlm_ready,
  output logic [31:0]        tlm_data,
  output logic [1:0]         credit_return
);

  // window bounds
  // The half width only changes with the configuration at a frame start, so
  // it is registered every cycle and the bounds are taken one cycle after
  // bounds_load, when it already follows the new configuration.
  logic [23:0]        half;
  logic               bounds_due;
  logic signed [26:0] lower;
  logic signed [26:0] upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_due <= 1'b0;
    end else begin
      bounds_due <= bounds_load;
    end
  end

  always_ff @(posedge clk) begin
    half <= 24'({tlm_width, 15'd0} >> (5'd16 - 5'(bin_shift)));
    if (bounds_due) begin
      lower <= 27'(centre) - $signed({3'b0, half});
      upper <= 27'(centre) + $signed({3'b0, half});
    end
  end

  // stage 1, partial products
  logic               valid_1;
  logic [8:0]         shot_1;
  logic [21:0]        range_1;
  logic signed [21:0] low_1;
  logic signed [20:0] high_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    shot_1 <= in_shot;
    range_1 <= in_range;
    low_1 <= 22'($signed({1'b0, in_shot[4:0]}) * track_slope);
    high_1 <= 21'($signed({1'b0, in_shot[8:5]}) * track_slope);
  end

  // stage 2, product
  logic               valid_2;
  logic [8:0]         shot_2;
  logic [21:0]        range_2;
  logic signed [24:0] product_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    shot_2 <= shot_1;
    range_2 <= range_1;
    product_2 <= 25'(low_1) + (25'(high_1) <<< 5);
  end

  // stage 3, height on the tracked slope
  logic               valid_3;
  logic [30:0]        tag_3;
  logic signed [24:0] height_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    tag_3 <= {shot_2, range_2};
    height_3 <= $signed({3'b0, range_2}) - 25'(product_2 >>> 8);
  end

  // window test
  logic in_window;
  logic push;
  logic drop;
  logic pop;

  assign in_window = 27'(height_3) >= lower && 27'(height_3) < upper;
  assign push = valid_3 && in_window;
  assign drop = valid_3 && !in_window;
  assign pop = tlm_valid && tlm_ready;

  // output queue
  // The output register counts as one entry, so the array holds one fewer.
  localparam int ENTRIES = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [30:0]             entries [ENTRIES];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   stored;
  logic                    output_free;
  logic                    bypass;
  logic                    refill;
  logic                    enqueue;
  logic                    next_valid;
  logic [30:0]             next_data;

  assign output_free = !tlm_valid || pop;
  assign bypass = push && output_free && stored == '0;
  assign refill = output_free && stored != '0;
  assign enqueue = push && !bypass;

  // the next output word is chosen ahead of tlm_ready, which arrives late
  assign next_valid = stored != '0 || push;
  assign next_data = stored != '0 ? entries[head] : tag_3;

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entries[tail] <= tag_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      tlm_valid <= 1'b0;
      tlm_data <= '0;
      credit_return <= '0;
    end else begin
      if (enqueue) begin
        tail <= tail == POINTER_BITS'(ENTRIES - 1) ? '0 : tail + 1'b1;
      end
      if (refill) begin
        head <= head == POINTER_BITS'(ENTRIES - 1) ? '0 : head + 1'b1;
      end
      stored <= stored + COUNT_BITS'(enqueue) - COUNT_BITS'(refill);
      if (output_free) begin
        tlm_valid <= next_valid;
      end
      if (output_free && next_valid) begin
        tlm_data <= {1'b0, next_data};
      end
      credit_return <= 2'(pop) + 2'(drop);
    end
  end

endmodule
