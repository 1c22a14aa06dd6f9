--- a/tb/tsd_tb.sv
+++ b/tb/tsd_tb.sv
@@ -494,6 +494,7 @@
   // ----------------------------------------------------------------------------
 
   logic [7:0] status_tag = 8'h10;
+  string      then_name  = "";
 
   task automatic final_status();
     settle();
@@ -509,6 +510,13 @@
       fail($sformatf("only %0d records checked, at least %0d expected", board.records_checked, minimum_records));
     if (bus_words_checked < 100)
       fail("pass-through bus not checked");
+    // The run named by +then counts its own records.
+    if (then_name != "" && failures == 0) begin
+      $display("run %s passed, run %s follows", name, then_name);
+      board.records_checked = 0;
+      board.status_records  = 0;
+      return;
+    end
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0) begin
       $display("BENCH PASS");
@@ -525,11 +533,37 @@
   // Run selection and watchdog
   // ----------------------------------------------------------------------------
 
+  task automatic run_test(string test_name);
+    case (test_name)
+      "workload":   test_workload();
+      "stream":     test_stream();
+      "continuity": test_continuity();
+      "sections":   test_sections();
+      "ring":       test_ring();
+      "axi":        test_axi();
+      "reset":      test_reset();
+      "drain":      test_drain();
+      "bist":       test_bist();
+      "hash":       test_hash();
+      "commands":   test_commands();
+      "duplicates": test_duplicates();
+      "scrambling": test_scrambling();
+      default: begin
+        fail($sformatf("unknown run %s", test_name));
+        $error("unknown run");
+        $finish;
+      end
+    endcase
+  endtask
+
+  // +then=NAME runs a second test in the same simulation once the first has
+  // passed.
   initial begin
     automatic string  test_name = "workload";
     automatic int     seed = 1;
     automatic longint limit_cycles = 400000;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("limit=%d", limit_cycles));
     void'($value$plusargs("failure_limit=%d", failure_limit));
@@ -546,25 +580,13 @@
       end
     join_none
     $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload":   test_workload();
-      "stream":     test_stream();
-      "continuity": test_continuity();
-      "sections":   test_sections();
-      "ring":       test_ring();
-      "axi":        test_axi();
-      "reset":      test_reset();
-      "drain":      test_drain();
-      "bist":       test_bist();
-      "hash":       test_hash();
-      "commands":   test_commands();
-      "duplicates": test_duplicates();
-      default: begin
-        fail($sformatf("unknown run %s", test_name));
-        $error("unknown run");
-        $finish;
-      end
-    endcase
+    run_test(test_name);
+    if (then_name != "") begin
+      test_name = then_name;
+      then_name = "";
+      $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
+      run_test(test_name);
+    end
   end
 
 endmodule
