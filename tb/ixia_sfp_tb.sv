`timescale 1ns/1ps

module ixia_sfp_tb;

  localparam int P = 128;
  localparam int CONFIG_BITS = P + 96;
  localparam int RING_BITS = 256;
  localparam int FIFO_WORDS = 256;
  localparam int READY_MIN = 256;
  localparam int READY_MAX = 300;
  localparam int STALL_LIMIT = 300;
  localparam int WAIT_LIMIT = 40000;

  typedef logic [CONFIG_BITS-1:0] config_t;

  function automatic config_t default_config();
    config_t value = '0;
    value[P+25:P+22] = 4'd2;
    value[P+31:P+26] = 6'd16;
    value[P+47:P+32] = 16'd2048;
    value[P+63:P+48] = 16'd4;
    value[P+73:P+64] = 10'd400;
    value[P+82:P+74] = 9'd8;
    value[P+91:P+83] = 9'd32;
    return value;
  endfunction

  // clocks
  real period_ns = 12.5;
  real ring_period_ns = 100.0;
  real ring_phase_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tag_valid = 1'b0;
  logic [31:0] tag_data = '0;
  wire tag_ready;
  wire tlm_valid;
  logic tlm_ready = 1'b1;
  wire [31:0] tlm_data;
  wire srf_valid;
  logic srf_ready = 1'b1;
  wire [63:0] srf_data;
  logic ring_en = 1'b0;
  logic ring_cap = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_sdi = 1'b0;
  wire ring_sdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test = "cases";
  int seed = 1;
  int errors = 0;
  bit gaps = 0;
  int tlm_mode = 0;
  int srf_mode = 0;
  bit srf_hold_test = 0;
  bit fifo_test = 0;
  longint cycle = 0;
  bit verbose = 0;
  longint cycle_limit = 2000000;

  task automatic finish_run();
    @(posedge clk);
    #3;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("too many errors");
      finish_run();
    end
  endtask

  task automatic fatal(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    finish_run();
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // commands read from a case file
  typedef enum {
    OP_TAG, OP_ALT_TAG, OP_RECORD, OP_STATUS, OP_RESET, OP_RESET_BOTH, OP_CORE_RESET,
    OP_RING_RESET, OP_RING_NOISE, OP_NOISE, OP_UPDATE, OP_SHIFT, OP_UPD_DELAY,
    OP_UPD_RING_RESET, OP_CAPTURE, OP_ALT, OP_ALT_END, OP_PASS, OP_RELOAD_RESET, OP_RELOAD_UPDATE
  } op_t;

  typedef struct {
    op_t op;
    config_t word;
    logic [63:0] first;
    logic [63:0] second;
    logic [RING_BITS-1:0] pattern;
    int count;
    int line;
  } command_t;

  command_t commands[$];

  task automatic load_case(string name);
    string path;
    string line;
    string word;
    config_t value;
    logic [63:0] other;
    logic [RING_BITS-1:0] pattern;
    int number;
    int items;
    int fd;
    int line_number = 0;
    command_t command;
    path = {"tests/cases/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal({"cannot open ", path});
    commands.delete();
    while ($fgets(line, fd) > 0) begin
      line_number++;
      word = "";
      items = $sscanf(line, "%s", word);
      if (items < 1 || word.len() == 0 || word.substr(0, 0) == "#")
        continue;
      command = '{op: OP_TAG, word: '0, first: '0, second: '0, pattern: '0, count: 1, line: line_number};
      value = '0;
      other = '0;
      number = 0;
      case (word)
        "t", "f", "a": begin
          items = $sscanf(line, "%s %h %d", word, value, number);
          command.op = word == "a" ? OP_ALT_TAG : OP_TAG;
          command.first = value[63:0];
          if (word == "a")
            command.second = 64'(number);
          else
            command.second = word == "f" ? 64'd3 : 64'd0;
          command.count = (word != "a" && items >= 3) ? number : 1;
        end
        "r", "s": begin
          items = $sscanf(line, "%s %h %h", word, value, other);
          command.op = word == "r" ? OP_RECORD : OP_STATUS;
          command.first = value[63:0];
          command.second = items >= 3 ? other : value[63:0];
        end
        "reset", "update", "shift": begin
          items = $sscanf(line, "%s %h", word, value);
          command.op = word == "reset" ? OP_RESET : word == "update" ? OP_UPDATE : OP_SHIFT;
          command.word = value;
        end
        "capture": begin
          items = $sscanf(line, "%s %h %h", word, value, other);
          command.op = OP_CAPTURE;
          command.word = value;
          command.first = other;
        end
        "noise", "upd_delay", "upd_ring_reset", "alt_end": begin
          items = $sscanf(line, "%s %d", word, number);
          command.op = word == "noise" ? OP_NOISE : word == "upd_delay" ? OP_UPD_DELAY :
                       word == "alt_end" ? OP_ALT_END : OP_UPD_RING_RESET;
          command.count = number;
        end
        "reset_both": begin
          items = $sscanf(line, "%s %d", word, number);
          command.op = OP_RESET_BOTH;
          command.count = items >= 2 ? number : 2;
        end
        "reload_update": begin
          items = $sscanf(line, "%s %d %h", word, number, value);
          command.op = OP_RELOAD_UPDATE;
          command.count = number;
          command.word = value;
        end
        "pass": begin
          items = $sscanf(line, "%s %h", word, pattern);
          command.op = OP_PASS;
          command.pattern = pattern;
        end
        "core_reset": command.op = OP_CORE_RESET;
        "ring_reset": command.op = OP_RING_RESET;
        "ring_noise": command.op = OP_RING_NOISE;
        "reload_reset": command.op = OP_RELOAD_RESET;
        "alt": command.op = OP_ALT;
        default: fatal($sformatf("%s:%0d: unknown command %s", path, line_number, word));
      endcase
      commands.push_back(command);
    end
    $fclose(fd);
  endtask

  // expected outputs, two alternatives where a case allows either
  logic [31:0] tlm_expected0[$];
  logic [31:0] tlm_expected1[$];
  int tlm_line0[$];
  int tlm_line1[$];
  logic [63:0] srf_expected0[$];
  logic [63:0] srf_expected1[$];
  logic [31:0] status_table0[$];
  logic [31:0] status_table1[$];
  bit viable0 = 1;
  bit viable1 = 1;
  bit checking = 1;
  int records_since_reset = 0;
  longint last_record_cycle = 0;
  longint last_output_cycle = 0;
  int tlm_checked = 0;
  int srf_checked = 0;

  function automatic void flush_expected();
    tlm_expected0.delete();
    tlm_expected1.delete();
    tlm_line0.delete();
    tlm_line1.delete();
    srf_expected0.delete();
    srf_expected1.delete();
    viable0 = 1;
    viable1 = 1;
  endfunction

  function automatic void restart_status();
    status_table0.delete();
    status_table1.delete();
    status_table0.push_back('0);
    status_table1.push_back('0);
    records_since_reset = 0;
  endfunction

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_phase_ns = period_ns * (0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    #1;
    wait (cycle >= cycle_limit);
    fatal($sformatf("watchdog: %0d cycles", cycle_limit));
  end

  // sink ready generators
  int tlm_burst = 0;
  int srf_burst = 0;
  bit srf_hold = 0;
  bit noise_active = 0;

  always @(posedge clk) begin
    settle();
    if (tlm_mode == 0 && !noise_active) begin
      tlm_ready = 1'b1;
    end else if (tlm_burst > 0) begin
      tlm_burst--;
    end else begin
      tlm_ready = chance(55);
      tlm_burst = chance(10) ? $urandom_range(40, 5) : $urandom_range(3);
    end
    if (srf_hold) begin
      srf_ready = 1'b0;
    end else if (srf_mode == 0 && !noise_active) begin
      srf_ready = 1'b1;
    end else if (srf_burst > 0) begin
      srf_burst--;
    end else begin
      srf_ready = chance(50);
      srf_burst = chance(20) ? $urandom_range(400, 20) : $urandom_range(5);
    end
  end

  // output checkers
  always @(posedge clk) begin
    if (rst_n && tlm_valid && tlm_ready) begin
      last_output_cycle <= cycle;
      if (checking) check_tlm(tlm_data);
    end
    if (rst_n && srf_valid && srf_ready) begin
      if (verbose) $display("record %016h at cycle %0d", srf_data, cycle);
      last_output_cycle <= cycle;
      last_record_cycle <= cycle;
      if (checking) check_srf(srf_data);
    end
  end

  task automatic check_tlm(logic [31:0] data);
    bit match0 = viable0 && tlm_expected0.size() > 0 && tlm_expected0[0] == data;
    bit match1 = viable1 && tlm_expected1.size() > 0 && tlm_expected1[0] == data;
    int skip = -1;
    tlm_checked++;
    if (!match0 && !match1) begin
      // resynchronise on the word if it comes later, so that a loss is reported once
      if (viable0) begin
        for (int k = 1; k < tlm_expected0.size() && k < 512 && skip < 0; k++)
          if (tlm_expected0[k] == data) skip = k;
      end else begin
        for (int k = 1; k < tlm_expected1.size() && k < 512 && skip < 0; k++)
          if (tlm_expected1[k] == data) skip = k;
      end
      if (skip > 0) begin
        fail($sformatf("telemetry word %08h (line %0d) came with %0d words before it missing, the first %08h (line %0d)",
                       data, viable0 ? tlm_line0[skip] : tlm_line1[skip], skip,
                       viable0 ? tlm_expected0[0] : tlm_expected1[0], viable0 ? tlm_line0[0] : tlm_line1[0]));
        repeat (skip + 1) begin
          if (tlm_expected0.size() > 0) begin void'(tlm_expected0.pop_front()); void'(tlm_line0.pop_front()); end
          if (tlm_expected1.size() > 0) begin void'(tlm_expected1.pop_front()); void'(tlm_line1.pop_front()); end
        end
      end else if (viable0 && tlm_expected0.size() > 0) begin
        fail($sformatf("telemetry word %08h not expected here, next expected %08h (line %0d)", data,
                       tlm_expected0[0], tlm_line0[0]));
      end else if (viable1 && tlm_expected1.size() > 0) begin
        fail($sformatf("telemetry word %08h not expected here, next expected %08h (line %0d)", data,
                       tlm_expected1[0], tlm_line1[0]));
      end else begin
        fail($sformatf("telemetry word %08h, none expected", data));
      end
      return;
    end
    if (viable0) begin
      if (match0) begin void'(tlm_expected0.pop_front()); void'(tlm_line0.pop_front()); end
      else viable0 = 0;
    end
    if (viable1) begin
      if (match1) begin void'(tlm_expected1.pop_front()); void'(tlm_line1.pop_front()); end
      else viable1 = 0;
    end
  endtask

  task automatic check_srf(logic [63:0] data);
    bit match0 = viable0 && srf_expected0.size() > 0 && srf_expected0[0] == data;
    bit match1 = viable1 && srf_expected1.size() > 0 && srf_expected1[0] == data;
    srf_checked++;
    records_since_reset++;
    if (!match0 && !match1) begin
      if (viable0 && srf_expected0.size() > 0)
        fail($sformatf("record %016h, expected %016h (%s)", data, srf_expected0[0],
                       record_diff(data, srf_expected0[0])));
      else if (viable1 && srf_expected1.size() > 0)
        fail($sformatf("record %016h, expected %016h (%s)", data, srf_expected1[0],
                       record_diff(data, srf_expected1[0])));
      else
        fail($sformatf("record %016h, none expected", data));
      if (srf_expected0.size() > 0) void'(srf_expected0.pop_front());
      if (srf_expected1.size() > 0) void'(srf_expected1.pop_front());
      return;
    end
    if (viable0) begin
      if (match0) void'(srf_expected0.pop_front());
      else viable0 = 0;
    end
    if (viable1) begin
      if (match1) void'(srf_expected1.pop_front());
      else viable1 = 0;
    end
  endtask

  function automatic string record_diff(logic [63:0] got, logic [63:0] want);
    return $sformatf("frame %0d/%0d found %0d/%0d slope %0d/%0d offset %0d/%0d sum %0d/%0d centre %0d/%0d",
                     got[63:57], want[63:57], got[56], want[56], got[55:52], want[55:52],
                     got[51:43], want[51:43], got[42:22], want[42:22], got[21:0], want[21:0]);
  endfunction

  // port trace for debugging
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %b tag %b/%b %08h tlm %b/%b %08h srf %b/%b %016h", cycle, rst_n,
               tag_valid, tag_ready, tag_data, tlm_valid, tlm_ready, tlm_data, srf_valid, srf_ready, srf_data);
  end

  // protocol monitors
  bit tlm_held = 0;
  bit srf_held = 0;
  logic [31:0] tlm_last;
  logic [63:0] srf_last;

  // nothing is judged before the first reset has acted
  bit reset_seen = 0;

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    if (!rst_n || !reset_seen) begin
      tlm_held <= 0;
      srf_held <= 0;
    end else begin
      if (tlm_held && (!tlm_valid || tlm_data != tlm_last))
        fail($sformatf("tlm_data changed or withdrawn while tlm_ready was low (%08h to %08h)", tlm_last, tlm_data));
      if (srf_held && (!srf_valid || srf_data != srf_last))
        fail($sformatf("srf_data changed or withdrawn while srf_ready was low (%016h to %016h)", srf_last, srf_data));
      tlm_held <= tlm_valid && !tlm_ready;
      srf_held <= srf_valid && !srf_ready;
      tlm_last <= tlm_data;
      srf_last <= srf_data;
    end
  end

  always @(posedge clk or negedge clk) begin
    #0.01;
    if (!rst_n && (tag_ready || tlm_valid || srf_valid))
      fail($sformatf("tag_ready %b tlm_valid %b srf_valid %b while rst_n is low", tag_ready, tlm_valid, srf_valid));
  end

  always @(negedge rst_n) begin
    #0.01;
    if (reset_seen)
      if (tag_ready || tlm_valid || srf_valid)
        fail("outputs not cleared at the assertion of rst_n");
  end

  always @(posedge ring_clk or negedge ring_clk or negedge ring_rst_n) begin
    #0.01;
    if (!ring_rst_n && ring_sdo !== 1'b0)
      fail("ring_sdo is not 0 while ring_rst_n is low");
  end

  // input side: acceptance, frames and stalls
  longint accepted = 0;
  longint photons_accepted = 0;
  longint markers_accepted = 0;
  longint last_marker_cycle = 0;
  int stall_in_frame = 0;
  int stall_worst = 0;
  int ready_low_run = 0;

  // the wait for the bank clear after a reset is not a stall
  bit after_reset = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      after_reset <= 1;
      stall_in_frame <= 0;
    end else if (tag_valid && !tag_ready && !after_reset) begin
      stall_in_frame <= stall_in_frame + 1;
    end
    ready_low_run <= (rst_n && tag_valid && !tag_ready) ? ready_low_run + 1 : 0;
    if (rst_n && tag_valid && tag_ready) begin
      after_reset <= 0;
      accepted <= accepted + 1;
      if (tag_data[31]) begin
        if (verbose) $display("marker %08h accepted at cycle %0d", tag_data, cycle);
        markers_accepted <= markers_accepted + 1;
        last_marker_cycle <= cycle;
        if (stall_in_frame > stall_worst)
          stall_worst <= stall_in_frame;
        stall_in_frame <= 0;
      end else begin
        photons_accepted <= photons_accepted + 1;
      end
    end
  end

  // tag source
  // inputs change a fraction of a period after the edge, never at it, so that
  // flip-flops behind the block's clock gates cannot race the testbench
  task automatic settle();
    #(period_ns * 0.2);
  endtask

  task automatic send_tag(logic [31:0] data);
    int waited = 0;
    if (gaps && chance(15)) begin
      tag_valid = 1'b0;
      repeat ($urandom_range(chance(10) ? 60 : 4, 1)) @(posedge clk);
      settle();
    end
    tag_valid = 1'b1;
    tag_data = data;
    forever begin
      @(posedge clk);
      if (rst_n && tag_ready)
        break;
      waited++;
      if (waited > WAIT_LIMIT)
        fatal($sformatf("tag %08h not accepted in %0d cycles", data, WAIT_LIMIT));
    end
    settle();
  endtask

  task automatic idle_tags();
    tag_valid = 1'b0;
  endtask

  // register ring access
  bit ring_busy = 0;
  config_t shadow_expected;
  config_t core_config;

  task automatic ring_take();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
  endtask

  task automatic ring_give();
    ring_busy = 0;
  endtask

  task automatic ring_shift_in(logic [RING_BITS-1:0] bits);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_en <= 1'b1;
      ring_sdi <= bits[i];
    end
    @(negedge ring_clk);
    ring_en <= 1'b0;
    ring_sdi <= 1'b0;
  endtask

  task automatic ring_update_pulse();
    @(negedge ring_clk);
    ring_upd <= 1'b1;
    @(negedge ring_clk);
    ring_upd <= 1'b0;
  endtask

  int records_at_capture = 0;

  task automatic ring_read(output logic [RING_BITS-1:0] value);
    @(negedge ring_clk);
    ring_cap <= 1'b1;
    ring_en <= 1'b0;
    @(negedge ring_clk);
    records_at_capture = records_since_reset;
    ring_cap <= 1'b0;
    repeat (4) @(negedge ring_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      value[i] = ring_sdo;
      ring_en <= 1'b1;
      ring_sdi <= ring_sdo;
      @(negedge ring_clk);
    end
    ring_en <= 1'b0;
    ring_sdi <= 1'b0;
  endtask

  task automatic ring_pause(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_en <= 1'b0;
      ring_sdi <= 1'b0;
    end
  endtask

  // without ring_cap the shift register must hold its bits across pauses,
  // so a pattern shifted in comes out unchanged
  task automatic ring_pass(logic [RING_BITS-1:0] bits, string where);
    logic [RING_BITS-1:0] value;
    ring_take();
    for (int i = 0; i < RING_BITS; i++) begin
      if (i == RING_BITS / 2)
        ring_pause(12);
      @(negedge ring_clk);
      ring_en <= 1'b1;
      ring_sdi <= bits[i];
    end
    ring_pause(16);
    @(negedge ring_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      if (i == RING_BITS / 4) begin
        ring_en <= 1'b0;
        repeat (12) @(negedge ring_clk);
      end
      value[i] = ring_sdo;
      ring_en <= 1'b1;
      ring_sdi <= 1'b0;
      @(negedge ring_clk);
    end
    ring_en <= 1'b0;
    if (value != bits)
      fail($sformatf("%s: shifted %064h through the ring, read back %064h", where, bits, value));
    ring_give();
  endtask

  // records delivered during the readout came after the snapshot
  function automatic bit status_known(logic [31:0] status, output string note);
    int frames = status[7:0];
    for (int n = records_at_capture; n <= records_since_reset + 2; n++) begin
      if (n < status_table0.size() && n % 256 == frames) begin
        if (status == status_table0[n] || status == status_table1[n])
          return 1;
        note = $sformatf("expected %08h after %0d frame ends", status_table0[n], n);
        return 0;
      end
    end
    note = $sformatf("frames field %0d, %0d to %0d records delivered, %0d frame ends known", frames,
                     records_at_capture, records_since_reset, status_table0.size() - 1);
    return 0;
  endfunction

  task automatic check_capture(config_t config_value, bit exact, logic [31:0] status, string where);
    logic [RING_BITS-1:0] value;
    string note;
    ring_read(value);
    if (value[CONFIG_BITS-1:0] != config_value)
      fail($sformatf("%s: configuration read %056h, expected %056h", where, value[CONFIG_BITS-1:0], config_value));
    if (exact) begin
      if (value[RING_BITS-1:CONFIG_BITS] != status)
        fail($sformatf("%s: status read %08h, expected %08h", where, value[RING_BITS-1:CONFIG_BITS], status));
    end else if (!status_known(value[RING_BITS-1:CONFIG_BITS], note)) begin
      fail($sformatf("%s: status read %08h, %s", where, value[RING_BITS-1:CONFIG_BITS], note));
    end
  endtask

  // random values on the ring inputs while ring_rst_n is low, then the first command
  task automatic ring_reset_body(realtime release_at);
    while ($realtime + 7.0 < release_at) begin
      #(5.0 + real'($urandom_range(200)) / 100.0);
      ring_en = chance(50);
      ring_cap = chance(30);
      ring_upd = chance(30);
      ring_sdi = chance(50);
    end
    #(release_at - $realtime);
    ring_en = 1'b1;
    ring_sdi = 1'b1;
    ring_cap = 1'b0;
    ring_upd = 1'b0;
    #0.001;
    ring_rst_n = 1'b1;
  endtask

  // the two edges after release are ignored and the third shifts in a one, so
  // the rest of the register must read zero
  task automatic ring_first_access_check(string where);
    logic [RING_BITS-1:0] value;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      value[i] = ring_sdo;
      ring_en <= i < RING_BITS - 1;
      ring_sdi <= 1'b0;
    end
    ring_en <= 1'b0;
    if (value != {1'b1, {(RING_BITS - 1){1'b0}}})
      fail($sformatf("%s: ring_sdi was not taken at exactly the third ring_clk edge after ring_rst_n rose, register reads %064h",
                     where, value));
  endtask

  task automatic ring_reset_alone(string where);
    real phase = real'($urandom_range(9900, 100)) / 100.0;
    ring_take();
    #(phase);
    ring_rst_n = 1'b0;
    shadow_expected = default_config();
    ring_reset_body($realtime + 2.0 * ring_period_ns);
    ring_first_access_check(where);
    check_capture(default_config(), 0, '0, where);
    ring_give();
  endtask

  // the next tag in the command list, presented while a core reset is on
  function automatic bit next_tag(int index, output logic [31:0] data);
    for (int i = index + 1; i < commands.size(); i++) begin
      if (commands[i].op == OP_TAG || commands[i].op == OP_ALT_TAG) begin
        data = commands[i].first[31:0];
        return 1;
      end
      if (commands[i].op != OP_STATUS && commands[i].op != OP_RECORD && commands[i].op != OP_ALT)
        return 0;
    end
    return 0;
  endfunction

  task automatic present_next(int index);
    logic [31:0] data;
    if (next_tag(index, data)) begin
      tag_valid = 1'b1;
      tag_data = data;
    end else begin
      tag_valid = 1'b0;
    end
  endtask

  // the presented tag is taken in the first cycle of tag_ready, by send_tag
  task automatic wait_tag_ready(string where);
    int cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (!rst_n)
        return;
      if (cycles > READY_MAX + 2) begin
        fail($sformatf("%s: tag_ready not raised within %0d cycles of the release", where, READY_MAX));
        return;
      end
    end while (!tag_ready);
    if (cycles < READY_MIN)
      fail($sformatf("%s: tag_ready raised %0d cycles after the release, before the banks can be cleared", where, cycles));
  endtask

  // the ring half of a double reset goes on in the background, so that the
  // tag presented during the core reset is taken exactly once by send_tag
  task automatic core_reset_pulse(int index, bit with_ring, int ring_cycles, string where);
    real phase = period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
    real ring_offset = real'($urandom_range(6000)) / 100.0 - 30.0;
    @(posedge clk);
    #(phase);
    if (with_ring)
      fork
        ring_half_reset(ring_offset, ring_cycles, where);
      join_none
    if (with_ring && ring_offset < 0.0)
      #(-ring_offset);
    rst_n = 1'b0;
    checking = 0;
    noise_active = 0;
    srf_hold = 0;
    present_next(index);
    #(4.0 * period_ns);
    flush_expected();
    restart_status();
    core_config = shadow_expected;
    rst_n = 1'b1;
    checking = 1;
    last_record_cycle = cycle;
    fork
      wait_tag_ready(where);
    join_none
  endtask

  task automatic ring_half_reset(real offset, int ring_cycles, string where);
    realtime release_at;
    if (offset > 0.0)
      #(offset);
    ring_rst_n = 1'b0;
    noise_active = 0;
    shadow_expected = default_config();
    release_at = $realtime + real'(ring_cycles) * ring_period_ns;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    ring_reset_body(release_at);
    ring_first_access_check(where);
    check_capture(default_config(), 0, '0, where);
    ring_give();
  endtask

  // core reset against a ring update at the configuration reload
  realtime ready_delay = 0.0;
  realtime reload_rise = 0.0;
  realtime reload_offset = 0.0;
  int reload_demand = 0;

  task automatic reload_assert(int index);
    rst_n = 1'b0;
    checking = 0;
    noise_active = 0;
    srf_hold = 0;
    present_next(index);
  endtask

  task automatic reload_release(string where);
    flush_expected();
    restart_status();
    core_config = shadow_expected;
    rst_n = 1'b1;
    checking = 1;
    last_record_cycle = cycle;
    reload_rise = 0.0;
    fork
      wait_tag_ready(where);
      begin
        @(posedge tag_ready);
        reload_rise = $realtime;
      end
    join_none
  endtask

  // tag_ready's rise is timed from the clk edge before the release, which the
  // update sweep then places against a ring_clk edge
  task automatic reload_reset(int index, string where);
    realtime release_edge;
    @(posedge clk);
    release_edge = $realtime + 4.0 * period_ns;
    #(period_ns * 0.3);
    reload_assert(index);
    #(4.0 * period_ns);
    reload_release(where);
    wait (reload_rise > 0.0);
    ready_delay = reload_rise - release_edge;
    $display("%s: tag_ready rose %0.0f cycles after the release", where, ready_delay / period_ns);
  endtask

  // The release is placed so that tag_ready, if it keeps the time measured by
  // reload_reset, rises between lead - 1 and lead cycles after the ring_clk edge
  // that takes ring_upd. The order is judged on the rise actually seen, because
  // an update inside the reload copy may delay it.
  task automatic reload_update(int lead, config_t value, int index, string where);
    realtime ring_edge;
    realtime clock_edge;
    realtime update_edge;
    realtime release_edge;
    real phase;
    int edges = 0;
    if (ready_delay == 0.0)
      fatal({where, ": no reload_reset before the update sweep"});
    ring_take();
    ring_shift_in({32'h0, value});

    // find the ring_clk edge and the release edge
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge clk);
    clock_edge = $realtime;
    phase = (ring_edge - clock_edge) / period_ns;
    phase -= $floor(phase);
    if (phase * period_ns < 0.001 || (1.0 - phase) * period_ns < 0.001)
      fatal($sformatf("%s: ring_clk edges fall on clk edges, the order of a trial is a race", where));
    do begin
      edges++;
      update_edge = ring_edge + edges * ring_period_ns;
      release_edge = clock_edge + period_ns * $floor((update_edge + lead * period_ns - ready_delay - clock_edge) / period_ns);
    end while (release_edge < clock_edge + 5.0 * period_ns);

    // reset and release
    #(period_ns * 0.3);
    reload_assert(index);
    #(release_edge + 0.3 * period_ns - $realtime);
    reload_release(where);

    // the update goes on in the background, so that the tag presented during
    // the reset is taken exactly once by send_tag
    reload_demand = -1;
    fork
      reload_update_pulse(value, update_edge, release_edge + ready_delay, where);
    join_none
  endtask

  task automatic reload_update_pulse(config_t value, realtime update_edge, realtime ready_edge, string where);
    #(update_edge - 0.5 * ring_period_ns - 1.0 - $realtime);
    @(negedge ring_clk);
    ring_upd <= 1'b1;
    @(posedge ring_clk);
    if ($realtime - update_edge > 0.01 || update_edge - $realtime > 0.01)
      fatal($sformatf("%s: ring_upd taken at %0.3f ns, planned for %0.3f ns", where, $realtime, update_edge));
    shadow_expected = value;
    core_config = value;
    @(negedge ring_clk);
    ring_upd <= 1'b0;
    ring_give();

    // which configurations frame 0 may take
    wait (reload_rise > 0.0);
    reload_offset = (reload_rise - update_edge) / period_ns;
    reload_demand = reload_offset > 12.0 ? 2 : reload_offset < 0.0 ? 1 : 0;
    if (reload_rise - ready_edge > 0.01)
      $display("%s: tag_ready rose %0.0f cycles late", where, (reload_rise - ready_edge) / period_ns);
  endtask

  // quiet: every expected output delivered and the frame end behind the last record over
  task automatic wait_quiet(string where);
    int waited = 0;
    idle_tags();
    while (!((viable0 && tlm_expected0.size() == 0 && srf_expected0.size() == 0) ||
             (viable1 && tlm_expected1.size() == 0 && srf_expected1.size() == 0))) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d telemetry words and %0d records missing", where,
                       tlm_expected0.size(), srf_expected0.size()));
        flush_expected();
        return;
      end
    end
    while (cycle - last_record_cycle < READY_MAX + 20 || cycle - last_output_cycle < 40)
      @(posedge clk);
  endtask

  // update with the transfer complete before the next command
  task automatic ring_update(config_t value, string where);
    wait_quiet(where);
    ring_take();
    ring_shift_in({32'h0, value});
    ring_update_pulse();
    shadow_expected = value;
    repeat (3) @(negedge ring_clk);
    ring_give();
  endtask

  task automatic upd_after_marker(int delay);
    longint marker_cycle = last_marker_cycle;
    while (cycle < marker_cycle + delay) @(posedge clk);
    ring_take();
    ring_update_pulse();
    ring_give();
  endtask

  // ring reset a number of core cycles after the ring_clk edge that takes ring_upd
  task automatic upd_ring_reset(int delay);
    ring_take();
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_upd = 1'b0;
      end
    join_none
    @(posedge clk);
    repeat (delay) @(posedge clk);
    #(period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    ring_rst_n = 1'b0;
    shadow_expected = default_config();
    ring_reset_body($realtime + 2.0 * ring_period_ns);
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    ring_give();
  endtask

  // random traffic, unchecked, ended by a reset
  task automatic noise(int cycles);
    int length = cycles / 2 + $urandom_range(cycles / 2);
    int base = core_config[P+21:P] + (256 << core_config[P+25:P+22]);
    int spread = 40 << core_config[P+25:P+22];
    bit accepted_now;
    checking = 0;
    noise_active = 1;
    fork
      ring_noise_loop();
    join_none
    repeat (length) begin
      @(posedge clk);
      accepted_now = tag_valid && rst_n && tag_ready;
      settle();
      if (!tag_valid || accepted_now) begin
        if (chance(30)) begin
          tag_valid = 1'b0;
        end else begin
          tag_valid = 1'b1;
          if (chance(1))
            tag_data = {1'b1, 31'($urandom)};
          else if (chance(70))
            tag_data = {1'b0, 9'($urandom_range(399)), 22'(base - spread + int'($urandom_range(2 * spread)))};
          else
            tag_data = {1'b0, 31'($urandom)};
        end
      end
    end
  endtask

  task automatic ring_noise_loop();
    ring_take();
    while (noise_active && ring_rst_n) begin
      @(negedge ring_clk);
      if (!noise_active || !ring_rst_n)
        break;
      ring_en <= chance(60);
      ring_sdi <= chance(50);
      ring_cap <= chance(3);
      ring_upd <= 1'b0;
    end
    ring_en <= 1'b0;
    ring_cap <= 1'b0;
    ring_sdi <= 1'b0;
    ring_give();
  endtask

  // ring traffic and a ring reset while the core goes on
  task automatic ring_noise_async();
    int shifts = $urandom_range(200, 20);
    repeat ($urandom_range(1500)) @(posedge clk);
    ring_take();
    for (int i = 0; i < shifts; i++) begin
      @(negedge ring_clk);
      ring_en <= chance(70);
      ring_sdi <= chance(50);
    end
    #(real'($urandom_range(9900, 100)) / 100.0);
    ring_rst_n = 1'b0;
    shadow_expected = default_config();
    ring_reset_body($realtime + 2.0 * ring_period_ns);
    ring_first_access_check("ring reset in traffic");
    check_capture(default_config(), 0, '0, "ring reset in traffic");
    ring_give();
    $display("ring reset in traffic done at cycle %0d", cycle);
  endtask

  // sink holds for the backpressure and FIFO runs
  task automatic srf_hold_two_frames();
    longint start;
    longint marker;
    while (markers_accepted < 2) @(posedge clk);
    srf_hold = 1;
    marker = markers_accepted;
    while (!srf_valid) @(posedge clk);
    start = cycle;
    while (markers_accepted < marker + 1 && cycle - start < 3000) @(posedge clk);
    repeat (600) @(posedge clk);
    if (!srf_valid)
      fail("srf_valid fell while srf_ready was held low");
    $display("srf_ready held low for %0d cycles across marker %0d", cycle - start, marker + 1);
    srf_hold = 0;
  endtask

  task automatic fifo_fill_check();
    longint held;
    while (markers_accepted < 1) @(posedge clk);
    srf_hold = 1;
    while (ready_low_run < 400) @(posedge clk);
    held = photons_accepted - tlm_checked;
    if (held < FIFO_WORDS || held > FIFO_WORDS + 8)
      fail($sformatf("%0d photons held while tag_ready is low, expected the FIFO's %0d", held, FIFO_WORDS));
    else
      $display("FIFO full: %0d photons held with tag_ready low", held);
    srf_hold = 0;
  endtask

  // one case file
  task automatic run_case(string name);
    int i = 0;
    longint start_cycle = cycle;
    int tlm_start = tlm_checked;
    int srf_start = srf_checked;
    load_case(name);
    while (i < commands.size()) begin
      command_t command = commands[i];
      string where = $sformatf("%s:%0d", name, command.line);
      case (command.op)
        OP_TAG: begin
          repeat (command.count) begin
            if (command.second[0]) begin tlm_expected0.push_back(command.first[31:0]); tlm_line0.push_back(command.line); end
            if (command.second[1]) begin tlm_expected1.push_back(command.first[31:0]); tlm_line1.push_back(command.line); end
            send_tag(command.first[31:0]);
          end
          if (!(i + 1 < commands.size() && (commands[i + 1].op == OP_TAG || commands[i + 1].op == OP_ALT_TAG)))
            idle_tags();
        end
        OP_ALT_TAG: begin
          if (command.second[0]) begin tlm_expected0.push_back(command.first[31:0]); tlm_line0.push_back(command.line); end
          if (command.second[1]) begin tlm_expected1.push_back(command.first[31:0]); tlm_line1.push_back(command.line); end
          send_tag(command.first[31:0]);
          if (!(i + 1 < commands.size() && (commands[i + 1].op == OP_TAG || commands[i + 1].op == OP_ALT_TAG)))
            idle_tags();
        end
        OP_RECORD: begin
          srf_expected0.push_back(command.first);
          srf_expected1.push_back(command.second);
        end
        OP_STATUS: begin
          status_table0.push_back(command.first[31:0]);
          status_table1.push_back(command.second[31:0]);
        end
        OP_RESET: begin
          idle_tags();
          noise_active = 0;
          srf_hold = 0;
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          checking = 0;
          while (ring_busy) @(negedge ring_clk);
          ring_busy = 1;
          repeat (3) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          ring_en <= 1'b0;
          ring_cap <= 1'b0;
          ring_upd <= 1'b0;

          // the load leaves the ring idle for a few cycles after its reset, the
          // first-edge rule is checked by the reset runs and not here
          repeat (3) @(negedge ring_clk);
          ring_shift_in({32'h0, command.word});
          ring_update_pulse();
          repeat (3) @(negedge ring_clk);
          ring_busy = 0;
          shadow_expected = command.word;
          core_config = command.word;
          flush_expected();
          restart_status();
          present_next(i);
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
          checking = 1;
          last_record_cycle = cycle;
          fork
            wait_tag_ready(where);
          join_none
        end
        OP_RESET_BOTH:
          core_reset_pulse(i, 1, command.count, where);
        OP_CORE_RESET:
          core_reset_pulse(i, 0, 0, where);
        OP_RING_RESET:
          ring_reset_alone(where);
        OP_RING_NOISE:
          fork
            ring_noise_async();
          join_none
        OP_NOISE:
          noise(command.count);
        OP_UPDATE: begin
          ring_update(command.word, where);
        end
        OP_SHIFT: begin
          ring_take();
          ring_shift_in({32'h0, command.word});
          ring_give();
        end
        OP_UPD_DELAY:
          fork
            upd_after_marker(command.count);
          join_none
        OP_UPD_RING_RESET:
          upd_ring_reset(command.count);
        OP_CAPTURE: begin
          wait_quiet(where);
          ring_take();
          check_capture(command.word, 1, command.first[31:0], where);
          ring_give();
        end
        OP_ALT: begin
        end
        OP_PASS:
          ring_pass(command.pattern, where);
        OP_RELOAD_RESET:
          reload_reset(i, where);
        OP_RELOAD_UPDATE:
          reload_update(command.count, command.word, i, where);
        OP_ALT_END: begin
          int demand;
          wait_quiet(where);
          if (command.count == 3)
            wait (reload_demand >= 0);
          demand = command.count == 3 ? reload_demand : command.count;
          if (command.count == 3)
            $display("%s: ring_upd taken %0.2f cycles before tag_ready rose, %s, frame 0 on %s", where,
                     reload_offset, demand == 1 ? "old required" : demand == 2 ? "new required" : "either allowed",
                     viable0 && viable1 ? "both" : viable0 ? "old" : viable1 ? "new" : "neither");
          if (demand == 1 && !viable0)
            fail($sformatf("%s: the earlier configuration was expected in force", where));
          if (demand == 2 && !viable1)
            fail($sformatf("%s: the updated configuration was expected in force", where));
          if (viable0 && viable1)
            $display("%s: both outcomes equal", where);
          else if (viable0 || viable1)
            $display("%s: %s configuration in force", where, viable0 ? "earlier" : "updated");
          flush_expected();
        end
      endcase
      i++;
    end
    wait_quiet({name, ": end"});
    if (tlm_expected0.size() != 0 || srf_expected0.size() != 0)
      fail($sformatf("%s: outputs missing at the end", name));
    $display("case %s: %0d telemetry words, %0d records, %0d cycles", name,
             tlm_checked - tlm_start, srf_checked - srf_start, cycle - start_cycle);
  endtask

  // frames of photons at shot 0
  // At shot 0 every slope sees the same histogram, so the record follows from
  // the interface's rules with slope 0 chosen on the tie. The cycle counts are
  // exact with the ring out of reset, the FIFO empty at the marker and both
  // sinks ready.
  localparam int RELEASE_TO_READY = 275;
  localparam int MARKER_TO_RECORD = 296;
  localparam int MARKER_TO_PHOTON = 303;
  localparam int PLAIN_LIMIT = 2000;

  int plain_histogram[int];
  int plain_photons = 0;
  int plain_frame_ends = 0;
  longint plain_centre = 0;
  logic [31:0] plain_status = '0;
  bit plain_found = 0;
  longint plain_marker_cycle = 0;
  longint srf_rise_cycle = -1;
  longint tlm_rise_cycle = -1;
  bit srf_valid_last = 0;
  bit tlm_valid_last = 0;

  always @(posedge clk) begin
    if (rst_n && srf_valid && !srf_valid_last)
      srf_rise_cycle <= cycle;
    if (rst_n && tlm_valid && !tlm_valid_last)
      tlm_rise_cycle <= cycle;
    srf_valid_last <= rst_n && srf_valid;
    tlm_valid_last <= rst_n && tlm_valid;
  end

  function automatic void plain_restart();
    plain_histogram.delete();
    plain_photons = 0;
    plain_frame_ends = 0;
    plain_status = '0;
    plain_centre = longint'(core_config[P+21:P]) + (longint'(256) << core_config[P+25:P+22]);
  endfunction

  function automatic longint plain_height(int bin);
    return longint'(core_config[P+21:P]) + (longint'(bin) << core_config[P+25:P+22]);
  endfunction

  task automatic plain_photon(longint height);
    longint origin = longint'(core_config[P+21:P]);
    int shift = core_config[P+25:P+22];
    longint half = (longint'(core_config[P+91:P+83]) << shift) >> 1;
    longint bin = (height - origin) >>> shift;
    logic [31:0] data = {1'b0, 9'd0, 22'(height)};
    if (height >= plain_centre - half && height < plain_centre + half) begin
      tlm_expected0.push_back(data);
      tlm_expected1.push_back(data);
      tlm_line0.push_back(0);
      tlm_line1.push_back(0);
    end
    if (bin >= 0 && bin < 512)
      plain_histogram[int'(bin)] = plain_histogram.exists(int'(bin)) ? plain_histogram[int'(bin)] + 1 : 1;
    plain_photons++;
    send_tag(data);
  endtask

  task automatic plain_photons_at(int bin, int count);
    repeat (count)
      plain_photon(plain_height(bin));
  endtask

  // expected record and status of the frame that the next marker ends
  function automatic void plain_frame_end(bit deliver);
    int shift = core_config[P+25:P+22];
    int width = core_config[P+31:P+26] < 2 ? 2 : core_config[P+31:P+26] > 32 ? 32 : core_config[P+31:P+26];
    longint origin = longint'(core_config[P+21:P]);
    longint slope = longint'($signed(core_config[15:0]));
    longint step = longint'(core_config[P+82:P+74]) << shift;
    longint counts[512];
    longint best = -1;
    longint total = 0;
    longint background;
    longint threshold;
    longint target;
    longint move;
    int offset = 0;
    bit found;
    foreach (counts[b])
      counts[b] = plain_histogram.exists(b) ? plain_histogram[b] : 0;
    for (int o = 0; o <= 512 - width; o++) begin
      longint sum = 0;
      for (int b = o; b < o + width; b++)
        sum += counts[b];
      if (sum > best) begin
        best = sum;
        offset = o;
      end
    end
    foreach (counts[b])
      total += counts[b];
    background = total - best;
    threshold = ((background * longint'(core_config[P+47:P+32])) >> 16) + longint'(core_config[P+63:P+48]);
    found = best > threshold;
    plain_found = found;
    if (found) begin
      target = origin + (((longint'(2 * offset + width)) << shift) >>> 1) +
               ((slope * longint'(core_config[P+73:P+64])) >>> 8);
      move = target - plain_centre;
      if (move > step)
        move = step;
      if (move < -step)
        move = -step;
      plain_centre += move;
    end
    if (deliver) begin
      logic [63:0] record = {7'(plain_frame_ends), found, 4'd0, found ? 9'(offset) : 9'd0,
                             found ? 21'(best) : 21'd0, 22'(plain_centre)};
      srf_expected0.push_back(record);
      srf_expected1.push_back(record);
    end
    plain_frame_ends++;
    plain_status = {16'(plain_photons > 65535 ? 65535 : plain_photons), 3'b000, 4'd0,
                    found, 8'(plain_frame_ends)};
    plain_histogram.delete();
    plain_photons = 0;
  endfunction

  // marker latencies, taken from the edge that accepts the marker
  task automatic plain_latencies(bit photon_after, string where);
    int waited = 0;
    while (srf_rise_cycle <= plain_marker_cycle || (photon_after && tlm_rise_cycle <= plain_marker_cycle)) begin
      @(posedge clk);
      if (++waited > PLAIN_LIMIT) begin
        fail($sformatf("%s: no record or photon within %0d cycles of the marker", where, PLAIN_LIMIT));
        return;
      end
    end
    $display("%s: %s, record %0d cycles after the marker", where, plain_found ? "surface" : "no surface",
             srf_rise_cycle - plain_marker_cycle);
    if (srf_rise_cycle - plain_marker_cycle != MARKER_TO_RECORD)
      fail($sformatf("%s: srf_valid rose %0d cycles after the marker, expected %0d", where,
                     srf_rise_cycle - plain_marker_cycle, MARKER_TO_RECORD));
    if (photon_after && tlm_rise_cycle - plain_marker_cycle != MARKER_TO_PHOTON)
      fail($sformatf("%s: the photon behind the marker left %0d cycles after it, expected %0d", where,
                     tlm_rise_cycle - plain_marker_cycle, MARKER_TO_PHOTON));
  endtask

  // The marker waits until the FIFO has drained. With timed set the record and
  // the photon behind the marker, at the new window's centre, are timed.
  task automatic plain_marker(bit timed, bit photon_after, string where);
    idle_tags();
    repeat (12) @(posedge clk);
    settle();
    if (timed && srf_valid)
      fatal({where, ": a record is still waiting, the frame end cannot be timed"});
    plain_frame_end(1);
    send_tag(32'h8000_0000);
    plain_marker_cycle = last_marker_cycle;
    if (photon_after)
      plain_photon(plain_centre);
    idle_tags();
    if (timed)
      plain_latencies(photon_after, where);
  endtask

  // core reset alone with the marker of an empty frame 0 presented throughout,
  // so that the first tag is taken at the first cycle of tag_ready
  task automatic plain_assert(longint assert_cycle);
    if (assert_cycle < 0) begin
      @(posedge clk);
    end else begin
      while (cycle < assert_cycle)
        @(posedge clk);
    end
    #(period_ns * 0.3);
    rst_n = 1'b0;
    checking = 0;
    srf_hold = 0;
    tag_valid = 1'b1;
    tag_data = 32'h8000_0000;
  endtask

  task automatic plain_release();
    flush_expected();
    restart_status();
    core_config = shadow_expected;
    plain_restart();
    plain_frame_end(1);
    rst_n = 1'b1;
    checking = 1;
    last_record_cycle = cycle;
  endtask

  task automatic plain_ready(bit photon_after, string where);
    int edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!tag_ready && edges <= READY_MAX + 2);
    if (edges != RELEASE_TO_READY)
      fail($sformatf("%s: the tag presented through the core reset was taken %0d cycles after the release, expected %0d",
                     where, edges, RELEASE_TO_READY));
    settle();
    plain_marker_cycle = last_marker_cycle;
    if (photon_after)
      plain_photon(plain_centre);
    idle_tags();
    plain_latencies(photon_after, where);
  endtask

  task automatic plain_reset(longint assert_cycle, bit photon_after, string where);
    plain_assert(assert_cycle);
    #(4.0 * period_ns);
    plain_release();
    plain_ready(photon_after, where);
  endtask

  task automatic plain_capture(string where);
    wait_quiet(where);
    ring_take();
    check_capture(shadow_expected, 1, plain_status, where);
    ring_give();
  endtask

  task automatic plain_end(string where);
    wait_quiet(where);
    if (tlm_expected0.size() != 0 || srf_expected0.size() != 0)
      fail($sformatf("%s: outputs missing at the end", where));
  endtask

  // the frame end in cycles, with every histogram scanned in step
  task automatic frame_end_timing();
    string where = "frame end timing";
    tlm_mode = 0;
    srf_mode = 0;
    gaps = 0;
    ring_update(default_config(), where);
    plain_reset(-1, 1, {where, ", frame 0"});
    plain_photons_at(280, 9);
    plain_marker(1, 1, {where, ", frame 1"});
    plain_photons_at(300, 2);
    plain_marker(1, 1, {where, ", frame 2"});
    plain_photons_at(250, 30);
    plain_photons_at(400, 3);
    plain_marker(1, 0, {where, ", frame 3"});
    plain_capture(where);
    plain_end(where);
  endtask

  // A chain of captures: ring_cap at edges 0, b and c, ring_en low up to edge
  // c + 4, and the register shifted out from edge c + 5. The task starts at a
  // negedge of ring_clk whose next posedge is edge 0.
  task automatic chain_edges(int b, int c, output logic [RING_BITS-1:0] value);
    ring_cap <= 1'b1;
    ring_en <= 1'b0;
    for (int e = 1; e <= c + 4; e++) begin
      @(negedge ring_clk);
      ring_cap <= e == b || e == c;
      ring_en <= 1'b0;
    end
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      value[i] = ring_sdo;
      ring_cap <= 1'b0;
      ring_en <= 1'b1;
      ring_sdi <= 1'b0;
    end
    @(negedge ring_clk);
    ring_en <= 1'b0;
  endtask

  // The capture at edge b waits behind the one at edge 0, and the one at edge
  // c comes 8 or more edges after b, so its field is due by edge c + 4. A
  // record is loaded lead ns before edge c, after the snapshot of the capture
  // at edge b, and the status shifted out must show it.
  task automatic chain_record(int b, int c, real lead, string where);
    realtime ring_ref;
    realtime clk_ref;
    realtime a_edge;
    realtime marker_at;
    real actual;
    int k;
    int j;
    logic [RING_BITS-1:0] value;
    wait_quiet(where);
    plain_photons_at(280, 9);
    idle_tags();
    repeat (12) @(posedge clk);
    ring_take();
    @(posedge ring_clk);
    ring_ref = $realtime;
    @(posedge clk);
    clk_ref = $realtime;

    // the record is loaded at the clk edge MARKER_TO_RECORD - 1 after the one
    // that takes the marker
    k = int'($ceil((clk_ref + real'(MARKER_TO_RECORD + 1) * period_ns + lead - real'(c) * ring_period_ns -
                    ring_ref) / ring_period_ns));
    a_edge = ring_ref + real'(k) * ring_period_ns;
    j = int'($floor((a_edge + real'(c) * ring_period_ns - lead - real'(MARKER_TO_RECORD - 1) * period_ns - clk_ref) /
                    period_ns + 0.5));
    marker_at = clk_ref + real'(j) * period_ns;
    actual = a_edge + real'(c) * ring_period_ns - marker_at - real'(MARKER_TO_RECORD - 1) * period_ns;
    if (actual < 100.0 || actual > 200.0 || j < 2)
      fatal($sformatf("%s: record planned %0.3f ns before edge %0d, marker at clk edge %0d", where, actual, c, j));

    fork
      begin
        repeat (j - 1) @(posedge clk);
        settle();
        plain_frame_end(1);
        tag_valid = 1'b1;
        tag_data = 32'h8000_0000;
        @(posedge clk);
        if (!tag_ready)
          fail($sformatf("%s: marker not taken at the planned clk edge", where));
        settle();
        tag_valid = 1'b0;
        plain_marker_cycle = last_marker_cycle;
      end
      begin
        repeat (k) @(negedge ring_clk);
        chain_edges(b, c, value);
      end
    join
    ring_give();
    plain_latencies(0, where);
    if (value[CONFIG_BITS-1:0] != shadow_expected)
      fail($sformatf("%s: configuration read %056h, expected %056h", where, value[CONFIG_BITS-1:0], shadow_expected));
    if (value[RING_BITS-1:CONFIG_BITS] != plain_status)
      fail($sformatf("%s: status read %08h, expected %08h with the record loaded %0.3f ns before edge %0d", where,
                     value[RING_BITS-1:CONFIG_BITS], plain_status, actual, c));
  endtask

  task automatic capture_chains();
    string where = "capture chain";
    int spacing[3][2] = '{'{1, 9}, '{1, 10}, '{2, 10}};
    int errors_before = errors;
    foreach (spacing[n])
      for (int t = 0; t < 4; t++)
        chain_record(spacing[n][0], spacing[n][1], 110.0 + 25.0 * real'(t),
                     $sformatf("%s, ring_cap at edges 0, %0d and %0d, trial %0d", where, spacing[n][0],
                               spacing[n][1], t));
    plain_end(where);
    $display("%s: 12 chains read back, %0d errors", where, errors - errors_before);
  endtask

  // records and status around core resets, frames with and without a surface
  task automatic surfaces_around_resets();
    string where = "surfaces around core resets";
    int cut_before[5] = '{1, 2, 5, 9, 10};
    config_t other = default_config();
    realtime ring_edge;
    real phase;
    other[15:0] = 16'd64;
    other[P+21:P] = 22'd3000;
    other[P+31:P+26] = 6'd8;
    other[P+63:P+48] = 16'd2;
    tlm_mode = 0;
    srf_mode = 0;
    gaps = 0;
    ring_update(default_config(), where);
    plain_reset(-1, 1, {where, ", frame 0"});

    // surface, none, surface, none
    plain_photons_at(280, 9);
    plain_marker(1, 1, {where, ", frame 1"});
    plain_photons_at(300, 2);
    plain_marker(1, 1, {where, ", frame 2"});
    plain_capture(where);
    plain_photons_at(262, 12);
    plain_marker(1, 1, {where, ", frame 3"});
    plain_photons_at(200, 1);
    plain_marker(1, 0, {where, ", frame 4"});
    plain_capture(where);

    // a record held across the next frame end, which waits before the choice of slope
    plain_photons_at(280, 10);
    srf_hold = 1;
    plain_marker(1, 0, {where, ", frame 5"});
    plain_photons_at(250, 20);
    plain_marker(0, 0, {where, ", frame 6"});
    repeat (MARKER_TO_RECORD + 100) @(posedge clk);
    if (!srf_valid)
      fail({where, ": srf_valid fell while srf_ready was held low"});
    srf_hold = 0;
    plain_capture(where);

    // core resets a few cycles before the record of a frame with a surface
    foreach (cut_before[n]) begin
      string label = $sformatf("%s, reset %0d cycles before the record", where, cut_before[n]);
      plain_photons_at(270, 8);
      idle_tags();
      repeat (12) @(posedge clk);
      settle();
      plain_frame_end(0);
      send_tag(32'h8000_0000);
      idle_tags();
      plain_reset(last_marker_cycle + MARKER_TO_RECORD - cut_before[n], 1, label);
      if (n == 0)
        plain_capture(label);
      plain_photons_at(275, 7);
      plain_marker(1, 0, label);
    end

    // an update whose toggle reaches the core in the first cycles after the
    // release, with the toggle at either value
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge clk);
    phase = ($realtime - ring_edge) / period_ns;
    phase -= $floor(phase);
    if (phase * period_ns < 0.001 || (1.0 - phase) * period_ns < 0.001)
      fatal($sformatf("%s: ring_clk edges fall on clk edges, the order of a trial is a race", where));
    for (int lead = -3; lead <= 3; lead++) begin
      string label = $sformatf("%s, release %0d cycles from the ring_upd edge", where, lead);
      config_t value = lead % 2 == 0 ? other : default_config();
      realtime update_edge;
      wait_quiet(label);
      ring_take();
      ring_shift_in({32'h0, value});
      plain_assert(-1);
      #(4.0 * period_ns);
      @(negedge ring_clk);
      ring_upd <= 1'b1;
      shadow_expected = value;
      update_edge = $realtime + ring_period_ns / 2.0;
      fork
        begin
          #(update_edge + lead * period_ns - $realtime);
          plain_release();
          plain_ready(1, label);
        end
        begin
          @(posedge ring_clk);
          if ($realtime - update_edge > 0.01 || update_edge - $realtime > 0.01)
            fatal($sformatf("%s: ring_upd taken at %0.3f ns, planned for %0.3f ns", label, $realtime, update_edge));
          @(negedge ring_clk);
          ring_upd <= 1'b0;
          ring_give();
        end
      join
      plain_photons_at(262, 9);
      plain_marker(1, 0, label);
    end
    plain_end(where);
  endtask

  // status captures against a core reset
  localparam int LOAD_SEARCH = 12;

  function automatic config_t random_config();
    config_t value = '0;
    for (int k = 0; k < P / 16; k++)
      value[16*k +: 16] = 16'(int'($urandom_range(800)) - 400);
    value[P+21:P] = 22'($urandom_range(800, 200));
    value[P+25:P+22] = 4'($urandom_range(3, 1));
    value[P+31:P+26] = 6'($urandom_range(24, 4));
    value[P+47:P+32] = 16'($urandom_range(5000, 1000));
    value[P+63:P+48] = 16'($urandom_range(6, 2));
    value[P+73:P+64] = 10'($urandom_range(600, 100));
    value[P+82:P+74] = 9'($urandom_range(40, 4));
    value[P+91:P+83] = 9'($urandom_range(80, 16));
    value[P+95:P+92] = 4'($urandom_range(15));
    return value;
  endfunction

  // the core has finished its clear and reload before it is reset again
  task automatic capture_reset_assert();
    wait (tag_ready);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    checking = 0;
    idle_tags();
  endtask

  // bits first to last - 1 of an image, with the bits that leave read into value
  task automatic ring_shift_part(logic [RING_BITS-1:0] bits, int first, int last, ref logic [RING_BITS-1:0] value);
    for (int i = first; i < last; i++) begin
      @(negedge ring_clk);
      value[i] = ring_sdo;
      ring_en <= 1'b1;
      ring_sdi <= bits[i];
    end
    @(negedge ring_clk);
    ring_en <= 1'b0;
    ring_sdi <= 1'b0;
  endtask

  task automatic ring_capture_start(int idle);
    @(negedge ring_clk);
    ring_cap <= 1'b1;
    ring_en <= 1'b0;
    @(negedge ring_clk);
    ring_cap <= 1'b0;
    repeat (idle - 1) @(negedge ring_clk);
  endtask

  // after a wrong image the shadow read is expected from then on, so that one fault is reported once
  task automatic image_check(config_t image, string where);
    logic [RING_BITS-1:0] value;
    string note;
    ring_read(value);
    if (value[CONFIG_BITS-1:0] != image) begin
      fail($sformatf("%s: configuration read %056h, expected %056h", where, value[CONFIG_BITS-1:0], image));
      shadow_expected = value[CONFIG_BITS-1:0];
    end
    if (!status_known(value[RING_BITS-1:CONFIG_BITS], note))
      fail($sformatf("%s: status read %08h, %s", where, value[RING_BITS-1:CONFIG_BITS], note));
  endtask

  // A capture taken in a core reset must end before the ring shifts on, so
  // that no late status reaches an image shifted in after it.
  task automatic capture_across_release(int cut, string where);
    config_t image = random_config();
    logic [RING_BITS-1:0] bits = {32'($urandom), image};
    logic [RING_BITS-1:0] value;
    capture_reset_assert();
    ring_take();
    ring_capture_start(4);
    ring_shift_part(bits, 0, cut, value);

    // release in the second of 12 idle edges
    @(negedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.3);
    reload_release(where);
    ring_pause(10);

    ring_shift_part(bits, cut, RING_BITS, value);
    ring_update_pulse();
    shadow_expected = image;
    image_check(image, where);
    ring_give();
  endtask

  // The capture held up by the reset must not be served into the image that
  // follows a new capture just after the release.
  task automatic capture_after_release(int lead, string where);
    config_t image = random_config();
    logic [RING_BITS-1:0] bits = {32'($urandom), image};
    logic [RING_BITS-1:0] value;
    logic [31:0] status;
    int pause_at = $urandom_range(215, 40);
    int clocks = $urandom_range(6);
    real fraction = 0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0;
    string note;
    capture_reset_assert();
    ring_take();
    ring_capture_start(12);

    // release between edges 12 and 13, new capture at edge 13 + lead
    fork
      begin
        @(posedge ring_clk);
        repeat (clocks + 1) @(posedge clk);
        #(period_ns * fraction);
        reload_release(where);
      end
    join_none
    for (int e = 0; e <= lead; e++) begin
      @(negedge ring_clk);
      ring_cap <= e == lead;
    end
    @(negedge ring_clk);
    ring_cap <= 1'b0;
    repeat (3) @(negedge ring_clk);

    // image in with one pause, new capture out
    records_at_capture = records_since_reset;
    ring_shift_part(bits, 0, pause_at, value);
    ring_pause(29);
    ring_shift_part(bits, pause_at, RING_BITS, value);
    status = value[RING_BITS-1:CONFIG_BITS];
    if (value[CONFIG_BITS-1:0] != shadow_expected)
      fail($sformatf("%s: configuration read %056h, expected %056h", where, value[CONFIG_BITS-1:0], shadow_expected));
    if (status != '0 && !status_known(status, note))
      fail($sformatf("%s: status read %08h, neither zeros nor a status (%s)", where, status, note));

    ring_update_pulse();
    shadow_expected = image;
    image_check(image, where);
    ring_give();
  endtask

  // The probes below time a status load at the ports. The register holds ones
  // before the ring_cap at edge 0, ring_en stays low up to edge last, and the
  // readout from the next edge on blocks any later load and leaves ones again.
  // A second ring_cap may come at edge again, and a one is shifted in at edge
  // fill so that a second load of the same status still shows.
  task automatic probe_edges(int again, int fill, int last, output logic [31:0] status);
    logic [RING_BITS-1:0] value;
    for (int e = 1; e <= last; e++) begin
      @(negedge ring_clk);
      ring_cap <= e == again;
      ring_en <= e == fill;
      ring_sdi <= 1'b1;
    end
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      value[i] = ring_sdo;
      ring_cap <= 1'b0;
      ring_en <= 1'b1;
      ring_sdi <= 1'b1;
    end
    @(negedge ring_clk);
    ring_en <= 1'b0;
    ring_sdi <= 1'b0;
    status = value[RING_BITS-1:CONFIG_BITS];
  endtask

  task automatic capture_probe(int again, int fill, int last, output logic [31:0] status);
    @(negedge ring_clk);
    ring_cap <= 1'b1;
    ring_en <= 1'b0;
    ring_sdi <= 1'b1;
    probe_edges(again, fill, last, status);
  endtask

  // the first edge from first on by which the field no longer reads unloaded
  task automatic load_edge(int again, int fill, int first, logic [31:0] unloaded, logic [31:0] expected,
                           string where, output int found);
    logic [31:0] status;
    found = 0;
    for (int last = first; last <= LOAD_SEARCH && found == 0; last++) begin
      capture_probe(again, fill, last, status);
      if (status != unloaded) begin
        found = last;
        if (status != expected)
          fail($sformatf("%s: status field read %08h by edge %0d, expected %08h", where, status, last, expected));
      end
    end
    if (found == 0)
      fail($sformatf("%s: status field not loaded by edge %0d", where, LOAD_SEARCH));
  endtask

  task automatic capture_timing(output int normal);
    string where = "capture timing";
    logic [31:0] ones = '1;
    int found;

    // ones in the status field
    ring_take();
    repeat (32) begin
      @(negedge ring_clk);
      ring_en <= 1'b1;
      ring_sdi <= 1'b1;
    end

    // normal and waiting captures, status 0 after the release
    load_edge(0, 0, 1, ones, '0, where, normal);
    $display("%s: the status field is loaded at ring_clk edge %0d after ring_cap", where, normal);
    if (normal > 4)
      fail($sformatf("%s: status loaded at edge %0d, more than 4 edges after ring_cap", where, normal));
    for (int again = 1; again <= 7; again++) begin
      int fill = again == 4 ? 5 : 4;
      load_edge(again, fill, (again > fill ? again : fill) + 1, 32'h8000_0000, '0,
                $sformatf("%s, second ring_cap at edge %0d", where, again), found);
      $display("%s: a second ring_cap at edge %0d is loaded at edge %0d after the first, %0d after its own",
               where, again, found, found - again);
    end

    // rst_n low throughout
    capture_reset_assert();
    load_edge(0, 0, 1, ones, '0, {where, " in a core reset"}, found);
    $display("%s: in a core reset the status field is loaded with zeros at edge %0d", where, found);
    @(posedge clk);
    #(period_ns * 0.3);
    reload_release(where);
    ring_give();
  endtask

  // The rise of rst_n is swept in quarter clk periods before the ring_cap
  // edge, each rise an eighth of a period from the nearest clk edge. The status
  // after the release is 0, so an answer shows only by its load at the normal
  // edge, before the readout's ring_en blocks the zeros at the window's end.
  task automatic release_sweep(int normal);
    string where = "capture after the release";
    logic [31:0] ones = '1;
    logic [31:0] status;
    realtime ring_edge;
    real offset;
    real start;
    int answered_least = 1000;
    int zeros_most = -1;

    // phase of the clocks
    ring_take();
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge clk);
    offset = period_ns - ($realtime - ring_edge);
    if (offset < 0.001 || period_ns - offset < 0.001)
      fatal($sformatf("%s: ring_clk edges fall on clk edges, the order of a trial is a race", where));
    start = offset - period_ns / 8.0;
    start -= period_ns / 4.0 * $floor(start / (period_ns / 4.0));
    if (start < 0.1)
      start += period_ns / 4.0;

    for (int step = 0; step < 16; step++) begin
      real lead = start + step * period_ns / 4.0;
      longint rise_cycle;
      int edges;
      string outcome;
      wait (tag_ready);
      @(negedge ring_clk);
      ring_edge = $realtime + 1.5 * ring_period_ns;
      rst_n = 1'b0;
      checking = 0;
      idle_tags();

      fork
        begin
          #(ring_edge - lead - $realtime);
          rise_cycle = cycle;
          reload_release(where);
        end
      join_none
      @(negedge ring_clk);
      ring_cap <= 1'b1;
      ring_en <= 1'b0;
      ring_sdi <= 1'b1;
      @(posedge ring_clk);
      edges = int'(cycle - rise_cycle);
      probe_edges(0, 0, normal, status);

      outcome = status == ones ? "zeros at the window's end" : "answered";
      $display("%s: rst_n rose %0.3f ns before the ring_cap edge, %0d clk edges between, %s", where, lead, edges,
               outcome);
      if (status == ones) begin
        if (edges > zeros_most)
          zeros_most = edges;
      end else begin
        if (status != '0)
          fail($sformatf("%s: status read %08h, expected 00000000 after the release", where, status));
        if (edges < answered_least)
          answered_least = edges;
      end
    end
    ring_give();

    if (answered_least == 1000 || zeros_most < 0)
      fail($sformatf("%s: the sweep did not reach both outcomes", where));
    else if (zeros_most >= answered_least)
      fail($sformatf("%s: answered with %0d clk edges between the rise and ring_cap, zeros with %0d", where,
                     answered_least, zeros_most));
    else
      $display("%s: a ring_cap edge after clk edge %0d from the rst_n rise is answered, zeros up to edge %0d",
               where, answered_least, zeros_most);
  endtask

  task automatic captures_around_core_resets();
    string where = "capture in a core reset";
    int cuts[2] = '{136, 200};
    int normal;
    int errors_before = errors;
    wait_quiet(where);

    // out of both resets when run alone
    if (!ring_rst_n) begin
      ring_take();
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (3) @(negedge ring_clk);
      ring_give();
    end
    if (!rst_n) begin
      @(posedge clk);
      #(period_ns * 0.3);
      reload_release(where);
    end

    foreach (cuts[n])
      capture_across_release(cuts[n], $sformatf("%s, %0d bits shifted before the release", where, cuts[n]));
    for (int lead = 0; lead <= 2; lead++)
      capture_after_release(lead, $sformatf("new capture %0d edges after the release", lead));
    $display("%s: 5 images read back, %0d errors", where, errors - errors_before);

    capture_timing(normal);
    release_sweep(normal);
  endtask

  // runs
  initial begin
    string cases[$];
    string one_case;
    #1;
    void'($value$plusargs("test=%s", test));

    // the resets are released for a few cycles first and then asserted, so that
    // the reset synchronizers see a falling edge as they would from an unknown state
    checking = 0;
    #(4.0 * ring_period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_period_ns);
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    shadow_expected = default_config();
    core_config = default_config();
    restart_status();
    case (test)
      "cases": begin
        cases = '{"flat", "slope", "origin", "bin0", "ties", "repeats", "markers"};
        cycle_limit = 250000;
      end
      "saturation": begin
        cases = '{"saturation"};
        cycle_limit = 100000;
      end
      "workload": begin
        cases = '{"workload"};
        cycle_limit = 20000;
      end
      "backpressure": begin
        cases = '{"slope", "ties"};
        gaps = 1;
        tlm_mode = 1;
        srf_mode = 1;
        srf_hold_test = 1;
        cycle_limit = 50000;
      end
      "fifo_full": begin
        cases = '{"workload"};
        fifo_test = 1;
        cycle_limit = 25000;
      end
      "ring": begin
        cases = '{"ring"};
        cycle_limit = 160000;
      end
      "reset_core": begin
        cases = '{"reset_core"};
        tlm_mode = 1;
        srf_mode = 1;
        cycle_limit = 260000;
      end
      "reset_ring": begin
        cases = '{"reset_ring"};
        cycle_limit = 60000;
      end
      "reset_both": begin
        cases = '{"reset_both"};
        tlm_mode = 1;
        cycle_limit = 60000;
      end
      "ring_reset_sweep": begin
        cases = '{"sweep"};
        cycle_limit = 170000;
      end
      "reset_after_updates": begin
        cases = '{"updates", "reload"};
        cycle_limit = 260000;
      end
      "corners": begin
        cases = '{"heights", "windows", "counts", "holds"};
        cycle_limit = 400000;
      end
      "ring_core_reset": begin
        cycle_limit = 200000;
      end
      default: fatal({"unknown test ", test});
    endcase
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("tlm_mode=%d", tlm_mode));
    void'($value$plusargs("srf_mode=%d", srf_mode));
    if ($value$plusargs("case=%s", one_case))
      cases = '{one_case};
    $display("test %s seed %0d period %0.3f ns ring phase %0.3f ns", test, seed, period_ns, ring_phase_ns);

    if (srf_hold_test)
      fork
        srf_hold_two_frames();
      join_none
    if (fifo_test)
      fork
        fifo_fill_check();
      join_none

    foreach (cases[n])
      run_case(cases[n]);
    if (test == "cases") begin
      frame_end_timing();
      capture_chains();
    end
    if (test == "reset_core")
      surfaces_around_resets();
    if (test == "reset_core" || test == "ring_core_reset")
      captures_around_core_resets();

    if (test == "workload") begin
      if (stall_in_frame > stall_worst)
        stall_worst = stall_in_frame;
      $display("FIGURE stall_cycles_per_frame %0d", stall_worst);
      if (stall_worst > STALL_LIMIT)
        fail($sformatf("%0d stall cycles in one frame, the limit is %0d", stall_worst, STALL_LIMIT));
    end
    $display("%0d telemetry words and %0d records checked, %0d cycles", tlm_checked, srf_checked, cycle);
    finish_run();
  end

endmodule
