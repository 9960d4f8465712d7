diff -ruN a/sce_lane_tb.sv b/sce_lane_tb.sv
--- a/sce_lane_tb.sv
+++ b/sce_lane_tb.sv
@@ -729,8 +729,10 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    // Cases of the aligned-row revision (gen_cases.py --aligned). The base
+    // cases run on this revision with +cases=tests/cases.
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = "build/aligned/cases";
     random_state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
     stall_state  = {seed, 32'h7F4A7C15} ^ 64'hBF58476D1CE4E5B9;
 
@@ -751,6 +753,7 @@
       "fill_order":   stall_percent = 25;
       "random":       begin stall_percent = 40; pace_percent = 25; end
       "joins":        ;
+      "aligned":      begin stall_percent = 20; pace_percent = 10; end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/sce_top_tb.sv b/sce_top_tb.sv
--- a/sce_top_tb.sv
+++ b/sce_top_tb.sv
@@ -118,6 +118,7 @@
   // ===================================================================
   string       test_name      = "workload";
   string       case_name;
+  string       case_root      = "build/aligned/cases";
   int unsigned seed           = 1;
   int          ready_percent  = 100;
   int          gap_percent    = 0;
@@ -168,7 +169,7 @@
     string folder;
     string path;
     logic [7:0] tag;
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {case_root, "/", case_name, "/"};
 
     // ingress beats
     path = {folder, "ingress.hex"};
@@ -852,6 +853,11 @@
         slowest_rate = rate;
         slowest_lane = lane;
       end
+      // Every lane of the sustained workload moves a word in every core
+      // cycle of the window, as the lane testbench's workload requires.
+      if (words[lane] < $rtoi(window_cycles) - 1)
+        report_error($sformatf("lane %0d: %0d words in %0.1f core cycles, one a cycle expected",
+                               lane, words[lane], window_cycles));
     end
 
     beats = 0;
@@ -991,6 +997,9 @@
       default: ;
     endcase
     void'($value$plusargs("case=%s", case_name));
+    // Cases of the aligned-row revision (gen_cases.py --aligned). The base
+    // cases run on this revision with +cases=tests/cases.
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("ready_percent=%d", ready_percent));
     void'($value$plusargs("gap_percent=%d", gap_percent));
     ingress_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
