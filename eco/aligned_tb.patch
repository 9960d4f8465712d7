diff -ruN a/sce_lane_tb.sv b/sce_lane_tb.sv
--- a/sce_lane_tb.sv
+++ b/sce_lane_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [2:0] OP_CONFIG    = 3'd1;
   localparam logic [2:0] OP_WAIT_IDLE = 3'd2;
   localparam logic [2:0] OP_WAIT      = 3'd3;
+  localparam logic [2:0] OP_RESET     = 3'd4;
   localparam logic [2:0] OP_END       = 3'd7;
 
   localparam logic [7:0] TAG_BYTE      = 8'h01;
@@ -596,6 +597,7 @@
   // -------------------------------------------------------------------
 
   bit pace_allowed;
+  bit reset_placed;
 
   task automatic step();
     @(negedge clk_core);
@@ -621,6 +623,8 @@
     for (int index = 0; index < MAX_OPS; index++) begin
       logic [527:0] op_line;
       op_line = ops[index];
+      if (op_line[526:524] != OP_END)
+        reset_placed = 1'b0;
 
       case (op_line[526:524])
         OP_BEAT: begin
@@ -659,6 +663,18 @@
             step();
         end
 
+        // A reset placed by the stimulus, for the prelude only, since the
+        // monitor starts its lists again at a reset. When it is the
+        // prelude's last operation, the checked list follows it.
+        OP_RESET: begin
+          if (checking)
+            fail($sformatf("reset on line %0d of the checked list", index + 1));
+          if (!last_out_valid && !column_open)
+            fail($sformatf("reset on line %0d with no traffic in flight", index + 1));
+          hold_reset(op_line[15:0]);
+          reset_placed = 1'b1;
+        end
+
         OP_END: begin
           return;
         end
@@ -723,14 +739,17 @@
     stall_hold   = 0;
     stall_now    = 0;
     pace_allowed = 1'b0;
+    reset_placed = 1'b0;
     clear_monitor();
 
     if (!$value$plusargs("test=%s", test_name))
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
 
@@ -751,6 +770,7 @@
       "fill_order":   stall_percent = 25;
       "random":       begin stall_percent = 40; pace_percent = 25; end
       "joins":        ;
+      "aligned":      begin stall_percent = 20; pace_percent = 10; end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -765,11 +785,13 @@
     if (with_reset) begin
       load_ops({case_folder, "/prelude.hex"});
       play();
-      repeat (next_random() % 16)
-        step();
-      if (!last_out_valid && !column_open)
-        fail("prelude left no traffic in flight at the reset");
-      hold_reset(16 + next_random() % 8);
+      if (!reset_placed) begin
+        repeat (next_random() % 16)
+          step();
+        if (!last_out_valid && !column_open)
+          fail("prelude left no traffic in flight at the reset");
+        hold_reset(16 + next_random() % 8);
+      end
     end
 
     load_ops({case_folder, "/dispatch.hex"});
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
