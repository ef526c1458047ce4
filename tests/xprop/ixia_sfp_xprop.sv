`timescale 1ns/1ps

module ixia_sfp_xprop;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n;
  reg ring_rst_n;
  reg tag_valid = 1'b0;
  reg [31:0] tag_data = 32'h0;
  reg tlm_ready = 1'b1;
  reg srf_ready = 1'b1;
  reg ring_en = 1'b0;
  reg ring_cap = 1'b0;
  reg ring_upd = 1'b0;
  reg ring_sdi = 1'b0;
  wire tag_ready;
  wire tlm_valid;
  wire [31:0] tlm_data;
  wire srf_valid;
  wire [63:0] srf_data;
  wire ring_sdo;
  wire [8:0] scan_out;

  ixia_sfp dut (
    .clk(clk),
    .rst_n(rst_n),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_data(tag_data),
    .tlm_valid(tlm_valid),
    .tlm_ready(tlm_ready),
    .tlm_data(tlm_data),
    .srf_valid(srf_valid),
    .srf_ready(srf_ready),
    .srf_data(srf_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_en(ring_en),
    .ring_cap(ring_cap),
    .ring_upd(ring_upd),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  always #6.25 clk = ~clk;

  initial begin
    #3.1;
    forever #50 ring_clk = ~ring_clk;
  end

  integer errors = 0;
  integer records = 0;
  integer words = 0;
  reg armed = 1'b0;

  // every edge of either clock once both resets have acted
  always @(posedge clk or negedge clk or posedge ring_clk or negedge ring_clk) begin
    #0.5;
    if (armed && ^{tag_ready, tlm_valid, srf_valid, ring_sdo} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("X at %0t ns: tag_ready %b tlm_valid %b srf_valid %b ring_sdo %b", $realtime,
                 tag_ready, tlm_valid, srf_valid, ring_sdo);
    end
  end

  always @(posedge clk) begin
    if (armed && tlm_valid === 1'b1) begin
      words = words + 1;
      if (^tlm_data === 1'bx) begin
        errors = errors + 1;
        $display("X in tlm_data at %0t ns: %h", $realtime, tlm_data);
      end
    end
    if (armed && srf_valid === 1'b1) begin
      records = records + 1;
      if (^srf_data === 1'bx) begin
        errors = errors + 1;
        $display("X in srf_data at %0t ns: %h", $realtime, srf_data);
      end
    end
  end

  task send(input [31:0] data);
    integer waited;
    begin
      tag_valid = 1'b1;
      tag_data = data;
      waited = 0;
      @(posedge clk);
      while (tag_ready !== 1'b1 && waited < 1000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= 1000) begin
        errors = errors + 1;
        $display("tag %h not taken in 1000 cycles", data);
      end
      #2;
      tag_valid = 1'b0;
    end
  endtask

  initial begin
    #2000000;
    $display("XPROP FAIL (watchdog)");
    $finish;
  end

  integer i;

  initial begin
    // every register, the SRAMs and both resets start unknown
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    armed = 1'b1;
    #300;
    ring_rst_n = 1'b1;
    #100;
    rst_n = 1'b1;

    repeat (320) @(posedge clk);
    #2;
    if (tag_ready !== 1'b1) begin
      errors = errors + 1;
      $display("tag_ready is %b 320 cycles after the release of rst_n", tag_ready);
    end

    // one frame with photons and one empty, then a capture and readout
    for (i = 0; i < 40; i = i + 1)
      send({1'b0, 9'd0, 22'd1024 + i});
    send(32'h8000_0000);
    send(32'h8000_0000);
    @(negedge ring_clk);
    ring_cap = 1'b1;
    @(negedge ring_clk);
    ring_cap = 1'b0;
    repeat (4) @(negedge ring_clk);
    for (i = 0; i < 256; i = i + 1) begin
      ring_en = 1'b1;
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    repeat (400) @(posedge clk);

    if (records != 2) begin
      errors = errors + 1;
      $display("%0d surface records seen, 2 expected", records);
    end
    $display("%0d telemetry words, %0d records", words, records);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
