Metal-only ECO: the top bench runs a list of cases in one run (+test=a,b), as the partition bench does, so that the metal top's thirteen top cases fit in sign-off's twelve runs. Made with diff -u against the RCS-gate copy, applied with patch -p1 after eco/apply.sh.
--- a/tb/kilifi_pfe_tb.sv	2026-12-25 09:27:44.217012236 +0000
+++ b/tb/kilifi_pfe_tb.sv	2026-12-25 09:36:08.533373142 +0000
@@ -78,6 +78,13 @@
   string        case_folder;
   real          period_ns;
 
+  // Tests of one run, each from its own power-up reset
+  string        test_list;
+  string        test_names [$];
+  int           test_index;
+  int           case_errors;
+  int           failed_tests;
+
   // Sequencer state
   int           op_index;
   logic [3:0]   op_code;
@@ -132,7 +139,7 @@
   logic         pattern_high;
 
   task automatic fail(input string message);
-    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
+    $display("BENCH FAIL: %s: cycle %0d: %s", test_name, cycle, message);
     errors++;
     if (errors >= 20) begin
       $display("BENCH FAIL: too many errors");
@@ -263,43 +270,28 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // Load the case
-  initial begin
-    rst_n = 1'b0;
-    dsp_valid = 1'b0;
-    dsp_data = '0;
-    npu_ready = 1'b1;
-    test_mode = 1'b0;
-    scan_en = 1'b0;
-    scan_in = '0;
-
+  // Load one case
+  task automatic load_case(input string name);
+    test_name = name;
+    case_errors = errors;
     for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
     for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = '0;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    // +cases=eco takes the cases from tests/cases/eco/kilifi_pfe
-    if ($value$plusargs("cases=%s", case_set)) begin
-      case_folder = $sformatf("tests/cases/%s/kilifi_pfe", case_set);
-    end else begin
-      case_folder = "tests/cases/kilifi_pfe";
-    end
     $readmemh($sformatf("%s/%s.stim.hex", case_folder, test_name), stim);
     $readmemh($sformatf("%s/%s.expect.hex", case_folder, test_name), expect_words);
 
-    cycle = 0;
-    errors = 0;
     finished = 1'b0;
     if (stim[0][71:64] != OP_HEADER || expect_words[0][143:136] != 8'h5A) begin
-      $display("BENCH FAIL: case files of test %s missing or unreadable", test_name);
+      $display("BENCH FAIL: case files of test %s missing or unreadable in %s", test_name, case_folder);
       $finish;
+      return;
     end
     op_count = int'(stim[0][63:32]);
-    watchdog_cycles = longint'(stim[0][31:0]);
+    watchdog_cycles = cycle + longint'(stim[0][31:0]);
     grid_count = int'(expect_words[0][15:0]);
     if (grid_count > GRID_LIMIT) begin
       $display("BENCH FAIL: %0d grids, bench holds %0d", grid_count, GRID_LIMIT);
       $finish;
+      return;
     end
     begin
       int offset;
@@ -309,6 +301,7 @@
         if (expect_words[offset][143:136] != 8'hA5) begin
           $display("BENCH FAIL: grid %0d header missing in the expected file", g);
           $finish;
+          return;
         end
         offset += 1 + int'(expect_words[offset][15:0]) + int'(expect_words[offset][31:16])
                   + int'(expect_words[offset][47:32]) + int'(expect_words[offset][63:48]);
@@ -357,6 +350,48 @@
     pattern_left = 1;
     pattern_high = 1'b1;
     $display("test %s: %0d ops, %0d grids", test_name, op_count, grid_count);
+  endtask
+
+  initial begin
+    rst_n = 1'b0;
+    dsp_valid = 1'b0;
+    dsp_data = '0;
+    npu_ready = 1'b1;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    // +cases=eco takes the cases from tests/cases/eco/kilifi_pfe
+    if ($value$plusargs("cases=%s", case_set)) begin
+      case_folder = $sformatf("tests/cases/%s/kilifi_pfe", case_set);
+    end else begin
+      case_folder = "tests/cases/kilifi_pfe";
+    end
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
+    end
+
+    // +test=a,b runs the cases a and b one after another
+    begin
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_list.len(); i++) begin
+        if (i == test_list.len() || test_list.substr(i, i) == ",") begin
+          if (i > first) test_names.push_back(test_list.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    end
+    cycle = 0;
+    errors = 0;
+    failed_tests = 0;
+    test_index = 0;
+    if (test_names.size() == 0) begin
+      $display("BENCH FAIL: no test named in +test=%s", test_list);
+      $finish;
+    end else begin
+      load_case(test_names[0]);
+    end
   end
 
   // Watchdog in simulated time, beside the cycle count below
@@ -580,16 +615,25 @@
           wait_limit = FLOOD_LIMIT;
         end
         OP_FINISH: begin
-          finished = 1'b1;
           if (current_grid != closed_grids) fail($sformatf("%0d grids still pending", closed_grids - current_grid));
           if (closed_grids != grid_count) fail($sformatf("%0d grids closed, model has %0d", closed_grids, grid_count));
           if (op_index != op_count) fail("op count differs from the case header");
-          if (errors == 0) begin
-            $display("BENCH PASS");
+          if (errors > case_errors) failed_tests++;
+          $display("test %s: %s", test_name, errors > case_errors ? "failed" : "passed");
+          if (test_index + 1 < test_names.size()) begin
+            // the next case starts from its own power-up reset
+            test_index++;
+            load_case(test_names[test_index]);
+            rst_n <= 1'b0;
           end else begin
-            $display("BENCH FAIL: %0d errors", errors);
+            finished = 1'b1;
+            if (errors == 0) begin
+              $display("BENCH PASS");
+            end else begin
+              $display("BENCH FAIL: %0d errors in %0d of %0d tests", errors, failed_tests, test_names.size());
+            end
+            $finish;
           end
-          $finish;
         end
         default: begin
           fail($sformatf("bad op %0h at %0d", stim[op_index][71:64], op_index));
