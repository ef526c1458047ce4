--- /dev/null
+++ b/tb/ixia_sfp_eco.svh
@@ -0,0 +1,19 @@
+  // cases of the ECO revision
+  // These replace the base cases of the same name, whose outcome the ECO
+  // changes, or are the ECO's own.
+  string eco_cases[$] = '{"bin0", "ties", "counts", "tie_break"};
+
+  function automatic string case_path(string name);
+    foreach (eco_cases[n])
+      if (eco_cases[n] == name)
+        return {"tests/cases/eco/", name, ".txt"};
+    return {"tests/cases/", name, ".txt"};
+  endfunction
+
+  // the ECO's own cases join runs of the base bench
+  function automatic void eco_runs(string test, ref string cases[$]);
+    if (test == "cases") begin
+      cases.push_back("tie_break");
+      cycle_limit += 60000;
+    end
+  endfunction
--- a/tb/ixia_sfp_tb.sv
+++ b/tb/ixia_sfp_tb.sv
@@ -152,7 +152,7 @@
     int fd;
     int line_number = 0;
     command_t command;
-    path = {"tests/cases/", name, ".txt"};
+    path = case_path(name);
     fd = $fopen(path, "r");
     if (fd == 0)
       fatal({"cannot open ", path});
@@ -2069,6 +2069,7 @@
       end
       default: fatal({"unknown test ", test});
     endcase
+    eco_runs(test, cases);
     void'($value$plusargs("gaps=%d", gaps));
     void'($value$plusargs("tlm_mode=%d", tlm_mode));
     void'($value$plusargs("srf_mode=%d", srf_mode));
@@ -2107,4 +2108,6 @@
     finish_run();
   end
 
+  `include "ixia_sfp_eco.svh"
+
 endmodule
