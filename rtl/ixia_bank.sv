module ixia_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_valid,
  input  logic [8:0]  in_bin,
  input  logic        scan_start,
  output logic        scan_valid,
  output logic [31:0] scan_word,
  output logic        scan_done,
  output logic        sat_event
);

  // scan address counter
  logic       scan_reading;
  logic [7:0] scan_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_reading <= 1'b0;
      scan_address <= '0;
    end else if (scan_start) begin
      scan_reading <= 1'b1;
      scan_address <= '0;
    end else if (scan_reading) begin
      scan_reading <= scan_address != 8'd255;
      scan_address <= scan_address + 8'd1;
    end
  end

  // read port
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  assign read_enable = in_valid || scan_reading;
  assign read_address = scan_reading ? scan_address : in_bin[8:1];

  // stage 1, read issued
  logic       photon_1;
  logic       clear_1;
  logic [7:0] address_1;
  logic       half_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_1 <= 1'b0;
      clear_1 <= 1'b0;
    end else begin
      photon_1 <= in_valid;
      clear_1 <= scan_reading;
    end
  end

  always_ff @(posedge clk) begin
    address_1 <= read_address;
    half_1 <= in_bin[0];
  end

  // stage 2, read-increment-write
  logic        photon_2;
  logic        clear_2;
  logic [7:0]  address_2;
  logic        half_2;
  logic        hit_last;
  logic        hit_older;
  logic [31:0] read_word;

  logic        photon_3;
  logic [7:0]  address_3;
  logic [31:0] word_3;

  logic [31:0] word_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_2 <= 1'b0;
      clear_2 <= 1'b0;
      hit_last <= 1'b0;
      hit_older <= 1'b0;
    end else begin
      photon_2 <= photon_1;
      clear_2 <= clear_1;
      hit_last <= photon_2 && address_1 == address_2;
      hit_older <= photon_3 && address_1 == address_3;
    end
  end

  always_ff @(posedge clk) begin
    address_2 <= address_1;
    half_2 <= half_1;
    read_word <= read_data;
  end

  // The two writes still in flight are forwarded as whole words because a
  // read and a write of one word at the same edge leave the read data undefined.
  logic [31:0] base_word;
  logic [15:0] count;
  logic [15:0] count_next;
  logic        saturated;
  logic [31:0] word_next;

  always_comb begin
    if (hit_last) begin
      base_word = word_3;
    end else if (hit_older) begin
      base_word = word_4;
    end else begin
      base_word = read_word;
    end
  end

  assign count = half_2 ? base_word[31:16] : base_word[15:0];
  assign saturated = count == 16'hffff;
  assign count_next = saturated ? count : count + 16'd1;
  assign word_next = half_2 ? {count_next, base_word[15:0]} : {base_word[31:16], count_next};

  // write port
  logic        write_enable;
  logic [3:0]  write_mask;
  logic [31:0] write_data;

  assign write_enable = photon_2 || clear_2;
  assign write_mask = clear_2 ? 4'b1111 : half_2 ? 4'b1100 : 4'b0011;
  assign write_data = clear_2 ? 32'd0 : {count_next, count_next};

  ixia_sram_256x32 memory (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (write_enable),
    .wr_addr   (address_2),
    .wr_mask   (write_mask),
    .wr_data   (write_data),
    .rd_en     (read_enable),
    .rd_addr   (read_address),
    .rd_data   (read_data)
  );

  // writes in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_3 <= 1'b0;
    end else begin
      photon_3 <= photon_2;
    end
  end

  always_ff @(posedge clk) begin
    address_3 <= address_2;
    word_3 <= word_next;
    word_4 <= word_3;
  end

  // scan stream and events
  assign scan_valid = clear_2;
  assign scan_word = read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      scan_done <= clear_2 && address_2 == 8'd255;
      sat_event <= photon_2 && saturated;
    end
  end

endmodule
