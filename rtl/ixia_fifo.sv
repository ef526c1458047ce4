module ixia_fifo #(
  parameter int CREDITS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        accept,
  output logic        room_after_accept,
  output logic        room_without_accept,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        running,
  input  logic [1:0]  credit_return,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        marker_seen
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [7:0]             write_pointer;
  logic [7:0]             read_pointer;
  logic [8:0]             used;
  logic [8:0]             readable;
  logic                   readable_any;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_any;
  logic                   read_pending;
  logic                   read_issue;
  logic                   discard;
  logic                   free_slot;

  // read decision
  // The marker is only known once its word is registered, so the read issued
  // in that cycle is discarded and the read pointer steps back over it.
  assign marker_seen = read_valid && read_data[31];
  assign read_issue = running && readable_any && credit_any && !marker_seen;
  assign discard = read_pending && marker_seen;
  assign free_slot = read_pending && !marker_seen;

  // occupancy for tag_ready
  logic [8:0] used_after_free;

  assign used_after_free = used - 9'(free_slot);
  assign room_after_accept = used_after_free < 9'd255;
  assign room_without_accept = !used_after_free[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_after_free + 9'(accept);
    end
  end

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // read side
  logic [8:0]             readable_next;
  logic [CREDIT_BITS-1:0] credits_next;

  assign readable_next = readable + 9'(write_valid) + 9'(discard) - 9'(read_issue);
  assign credits_next = credits + CREDIT_BITS'(credit_return) + CREDIT_BITS'(marker_seen) + CREDIT_BITS'(discard) - CREDIT_BITS'(read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      readable <= '0;
      readable_any <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
      credit_any <= 1'b1;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (discard) begin
        read_pointer <= read_pointer - 8'd1;
      end else if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      readable <= readable_next;
      readable_any <= readable_next != '0;
      credits <= credits_next;
      credit_any <= credits_next != '0;
      read_pending <= read_issue;
      read_valid <= free_slot;
    end
  end

  // storage
  logic [31:0] macro_data;

  ixia_sram_256x32 memory (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (write_valid),
    .wr_addr   (write_pointer),
    .wr_mask   (4'b1111),
    .wr_data   (write_data),
    .rd_en     (read_issue),
    .rd_addr   (read_pointer),
    .rd_data   (macro_data)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
