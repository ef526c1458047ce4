--- a/tb/ixia_sfp_eco.svh
+++ b/tb/ixia_sfp_eco.svh
@@ -1,7 +1,7 @@
   // cases of the ECO revision
   // These replace the base cases of the same name, whose outcome the ECO
   // changes, or are the ECO's own.
-  string eco_cases[$] = '{"bin0", "ties", "counts", "tie_break"};
+  string eco_cases[$] = '{"bin0", "ties", "counts", "tie_break", "saturation", "sticky"};
 
   function automatic string case_path(string name);
     foreach (eco_cases[n])
@@ -16,4 +16,221 @@
       cases.push_back("tie_break");
       cycle_limit += 60000;
     end
+    if (test == "saturation") begin
+      cases.push_back("sticky");
+      cycle_limit += 210000;
+    end
+  endfunction
+
+  // commands of the saturation flag's cases
+  function automatic void eco_command(string line, ref command_t command);
+    string word;
+    config_t value;
+    logic [63:0] other;
+    int first;
+    int trials;
+    void'($sscanf(line, "%s", word));
+    case (word)
+      "sat_sweep": begin
+        void'($sscanf(line, "%s %h %d %d %h", word, value, first, trials, other));
+        command.op = OP_SAT_SWEEP;
+        command.first = value[63:0];
+        command.second = {32'(first), other[31:0]};
+        command.count = trials;
+      end
+      "sat_chain": begin
+        int b;
+        int c;
+        void'($sscanf(line, "%s %h %d %d %d %h", word, value, b, c, trials, other));
+        command.op = OP_SAT_CHAIN;
+        command.first = {other[31:0], value[31:0]};
+        command.second = {32'(b), 32'(c)};
+        command.count = trials;
+      end
+      "cap_ring_reset":
+        command.op = OP_CAP_RING_RESET;
+      "drain":
+        command.op = OP_DRAIN;
+      "cap_core_reset": begin
+        void'($sscanf(line, "%s %h %h", word, value, other));
+        command.op = OP_CAP_CORE_RESET;
+        command.word = value;
+        command.first = other;
+      end
+    endcase
   endfunction
+
+  localparam int SATURATED_BIT = 13;
+
+  // A photon raises its banks' saturation events about 13 cycles after it is
+  // taken, and a capture must not overtake it.
+  localparam int DRAIN_CYCLES = 24;
+
+  task automatic drain();
+    idle_tags();
+    repeat (DRAIN_CYCLES) @(posedge clk);
+  endtask
+
+  // Clk edges are counted from the ring_clk edge at ring_edge, the first after
+  // it being edge 1. The clocks keep their phase, so an edge number stands for
+  // one cycle relative to the status snapshot in every trial.
+  task automatic photon_at(realtime ring_edge, int number, logic [31:0] data, string where);
+    realtime accept_at = period_ns * (0.5 + $floor((ring_edge - 0.5 * period_ns) / period_ns) + real'(number));
+    if (accept_at - period_ns < $realtime)
+      fatal($sformatf("%s: clk edge %0d lies before the trial starts", where, number));
+    while ($realtime + period_ns < accept_at - 0.001)
+      @(posedge clk);
+    settle();
+    tag_valid = 1'b1;
+    tag_data = data;
+    @(posedge clk);
+    if (!tag_ready)
+      fail($sformatf("%s: photon %08h not taken at clk edge %0d", where, data, number));
+    settle();
+    tag_valid = 1'b0;
+  endtask
+
+  task automatic read_status(output bit saturated, input logic [31:0] status, input string where);
+    logic [RING_BITS-1:0] value;
+    logic [31:0] other;
+    ring_read(value);
+    other = value[RING_BITS-1:CONFIG_BITS];
+    other[SATURATED_BIT] = 1'b0;
+    if (value[CONFIG_BITS-1:0] != shadow_expected)
+      fail($sformatf("%s: configuration read %056h, expected %056h", where, value[CONFIG_BITS-1:0], shadow_expected));
+    if (other != status)
+      fail($sformatf("%s: status read %08h, expected %08h apart from the saturation flag", where,
+                     value[RING_BITS-1:CONFIG_BITS], status));
+    saturated = value[CONFIG_BITS+SATURATED_BIT];
+  endtask
+
+  // A photon to a full bin against the snapshot, swept over the cycles around
+  // it. The flag must show the saturation in exactly one of the two captures
+  // of a trial, in the first while the photon comes early enough and in the
+  // second from then on. The first trial that reads it late had the
+  // saturation in the snapshot's own cycle.
+  task automatic saturation_sweep(logic [31:0] data, int first, int trials, logic [31:0] status, string where);
+    int early = 0;
+    int late = 0;
+    wait_quiet(where);
+    for (int i = 0; i < trials; i++) begin
+      bit first_flag;
+      bit second_flag;
+      realtime ring_edge;
+      ring_take();
+      @(negedge ring_clk);
+      ring_edge = $realtime + 2.5 * ring_period_ns;
+      fork
+        photon_at(ring_edge, first + i, data, where);
+      join_none
+      @(negedge ring_clk);
+      read_status(first_flag, status, where);
+      read_status(second_flag, status, where);
+      ring_give();
+      if (first_flag == second_flag)
+        fail($sformatf("%s: photon at clk edge %0d, saturation flag read %b and then %b", where, first + i,
+                       first_flag, second_flag));
+      else if (first_flag && late > 0)
+        fail($sformatf("%s: photon at clk edge %0d seen by the first capture after a later edge was not", where,
+                       first + i));
+      else if (first_flag)
+        early++;
+      else
+        late++;
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("%s: the sweep did not reach the snapshot's cycle, %0d trials early and %0d late", where,
+                     early, late));
+    else
+      $display("%s: the snapshot took a saturation up to clk edge %0d, the next one from edge %0d", where,
+               first + early - 1, first + early);
+  endtask
+
+  // A chain of captures as in the base bench's capture chain, with a photon to
+  // a full bin taken at the 4th clk edge after edge c, about 40 to 50 ns after
+  // that ring_cap. The capture at edge c is loaded by edge c + 4 from a
+  // snapshot taken before the photon's saturation event, so the flag must show
+  // in exactly one of that capture and the next.
+  task automatic saturation_chain(logic [31:0] data, int b, int c, int trials, logic [31:0] status, string where);
+    for (int i = 0; i < trials; i++) begin
+      string label = $sformatf("%s, ring_cap at edges 0, %0d and %0d, trial %0d", where, b, c, i);
+      logic [RING_BITS-1:0] value;
+      logic [31:0] other;
+      bit first_flag;
+      bit second_flag;
+      realtime zero_edge;
+      wait_quiet(label);
+      ring_take();
+      @(negedge ring_clk);
+      zero_edge = $realtime + 0.5 * ring_period_ns;
+      fork
+        photon_at(zero_edge + real'(c) * ring_period_ns, 4, data, label);
+      join_none
+      chain_edges(b, c, value);
+      other = value[RING_BITS-1:CONFIG_BITS];
+      other[SATURATED_BIT] = 1'b0;
+      if (value[CONFIG_BITS-1:0] != shadow_expected)
+        fail($sformatf("%s: configuration read %056h, expected %056h", label, value[CONFIG_BITS-1:0],
+                       shadow_expected));
+      if (other != status)
+        fail($sformatf("%s: status read %08h, expected %08h apart from the saturation flag", label,
+                       value[RING_BITS-1:CONFIG_BITS], status));
+      first_flag = value[CONFIG_BITS+SATURATED_BIT];
+      read_status(second_flag, status, label);
+      ring_give();
+      if (first_flag == second_flag)
+        fail($sformatf("%s: saturation flag read %b in the chain's last capture and %b in the next", label,
+                       first_flag, second_flag));
+    end
+  endtask
+
+  // ring reset after the core took the snapshot and before the ring loads it
+  task automatic capture_ring_reset(string where);
+    wait_quiet(where);
+    ring_take();
+    @(negedge ring_clk);
+    ring_cap <= 1'b1;
+    ring_en <= 1'b0;
+    @(negedge ring_clk);
+    ring_cap <= 1'b0;
+    #(ring_period_ns);
+    ring_rst_n = 1'b0;
+    shadow_expected = default_config();
+    ring_reset_body($realtime + 2.0 * ring_period_ns);
+    ring_first_access_check(where);
+    ring_give();
+  endtask
+
+  // ring_cap taken while rst_n is low, so its status field loads zeros
+  task automatic capture_core_reset(config_t config_value, logic [31:0] status, string where);
+    logic [RING_BITS-1:0] value;
+    wait_quiet(where);
+    ring_take();
+    fork
+      begin
+        @(negedge ring_clk);
+        #(0.5 * ring_period_ns - 2.5 * period_ns);
+        rst_n = 1'b0;
+        checking = 0;
+        noise_active = 0;
+        srf_hold = 0;
+        #(4.0 * period_ns);
+        flush_expected();
+        restart_status();
+        core_config = shadow_expected;
+        rst_n = 1'b1;
+        checking = 1;
+        last_record_cycle = cycle;
+        fork
+          wait_tag_ready(where);
+        join_none
+      end
+    join_none
+    ring_read(value);
+    ring_give();
+    if (value[CONFIG_BITS-1:0] != config_value)
+      fail($sformatf("%s: configuration read %056h, expected %056h", where, value[CONFIG_BITS-1:0], config_value));
+    if (value[RING_BITS-1:CONFIG_BITS] != status)
+      fail($sformatf("%s: status read %08h across a core reset, expected %08h", where,
+                     value[RING_BITS-1:CONFIG_BITS], status));
+  endtask
--- a/tb/ixia_sfp_tb.sv
+++ b/tb/ixia_sfp_tb.sv
@@ -125,7 +125,8 @@
   typedef enum {
     OP_TAG, OP_ALT_TAG, OP_RECORD, OP_STATUS, OP_RESET, OP_RESET_BOTH, OP_CORE_RESET,
     OP_RING_RESET, OP_RING_NOISE, OP_NOISE, OP_UPDATE, OP_SHIFT, OP_UPD_DELAY,
-    OP_UPD_RING_RESET, OP_CAPTURE, OP_ALT, OP_ALT_END, OP_PASS, OP_RELOAD_RESET, OP_RELOAD_UPDATE
+    OP_UPD_RING_RESET, OP_CAPTURE, OP_ALT, OP_ALT_END, OP_PASS, OP_RELOAD_RESET, OP_RELOAD_UPDATE,
+    OP_SAT_SWEEP, OP_SAT_CHAIN, OP_CAP_RING_RESET, OP_CAP_CORE_RESET, OP_DRAIN
   } op_t;
 
   typedef struct {
@@ -222,6 +223,7 @@
         "ring_noise": command.op = OP_RING_NOISE;
         "reload_reset": command.op = OP_RELOAD_RESET;
         "alt": command.op = OP_ALT;
+        "sat_sweep", "sat_chain", "cap_ring_reset", "cap_core_reset", "drain": eco_command(line, command);
         default: fatal($sformatf("%s:%0d: unknown command %s", path, line_number, word));
       endcase
       commands.push_back(command);
@@ -1179,6 +1181,17 @@
           reload_reset(i, where);
         OP_RELOAD_UPDATE:
           reload_update(command.count, command.word, i, where);
+        OP_SAT_SWEEP:
+          saturation_sweep(command.first[31:0], int'(command.second[63:32]), command.count, command.second[31:0], where);
+        OP_SAT_CHAIN:
+          saturation_chain(command.first[31:0], int'(command.second[63:32]), int'(command.second[31:0]),
+                           command.count, command.first[63:32], where);
+        OP_CAP_RING_RESET:
+          capture_ring_reset(where);
+        OP_CAP_CORE_RESET:
+          capture_core_reset(command.word, command.first[31:0], where);
+        OP_DRAIN:
+          drain();
         OP_ALT_END: begin
           int demand;
           wait_quiet(where);
