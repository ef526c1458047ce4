`timescale 1ns/1ps

module ixia_sfp_scan;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ixia_sfp dut (
    .clk(clk),
    .rst_n(1'b1),
    .tag_valid(1'b0),
    .tag_ready(),
    .tag_data(32'h0),
    .tlm_valid(),
    .tlm_ready(1'b0),
    .tlm_data(),
    .srf_valid(),
    .srf_ready(1'b0),
    .srf_data(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_en(1'b0),
    .ring_cap(1'b0),
    .ring_upd(1'b0),
    .ring_sdi(1'b0),
    .ring_sdo(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 50 ns, in phase
  always #25 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  // scan_out is sampled and scan_in changed 10 ns ahead of each rising edge,
  // away from both clock edges
  initial begin
    string stimulus_name;
    string response_name;
    int stimulus;
    int response;
    int word;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("SCAN BENCH ERROR missing +stimulus or +response");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $display("SCAN BENCH ERROR cannot open %s or %s", stimulus_name, response_name);
      $finish;
    end

    #40;
    while ($fscanf(stimulus, "%h", word) == 1) begin
      $fwrite(response, "%03h\n", scan_out);
      scan_in = word[8:0];
      #50;
    end
    $fclose(response);
    $display("SCAN BENCH DONE");
    $finish;
  end

endmodule
