diff -ruN a/lane_align.sv b/lane_align.sv
--- a/lane_align.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/lane_align.sv	2026-12-23 22:22:19.175720130 +0000
@@ -0,0 +1,151 @@
+// ---------------------------------------------------------------------
+// lane_align.sv  Aligned-row logic at its points in the lane
+// ---------------------------------------------------------------------
+// Each module takes base signals and gives the value that replaces one of
+// them, so that synthesis keeps them apart and the ECO can patch the
+// routed lane at the same nets.
+
+// =====================================================================
+// Rounding in the offsets path
+// =====================================================================
+// A row's length rounded up to a multiple of 4 is the length with bits
+// 1:0 cleared and a carry into bit 2 when either was set. An adder whose
+// other operand has bits 1:0 set makes exactly that carry into bit 2,
+// so each adder of the offsets path rounds one operand for free: the
+// pair sum rounds row b, the prefix sum's adders round row a. The low
+// bits of each sum are then taken from the operand that passes them on.
+module lane_align_operand (
+  input  logic [1:0] low,
+  input  logic       align_rows,
+  output logic [1:0] operand
+);
+
+  assign operand = low | {2{align_rows}};
+
+endmodule
+
+module lane_align_low (
+  input  logic [1:0] sum,
+  input  logic [1:0] keep,
+  input  logic       align_rows,
+  output logic [1:0] low
+);
+
+  assign low = align_rows ? keep : sum;
+
+endmodule
+
+// =====================================================================
+// Row ends of the two picks
+// =====================================================================
+// A pick ends its row when no kept span inside the buffer follows it in
+// the row. The spans that may follow are known before the picks are,
+// so each slot's flag is formed beside the walk and the picks only
+// select it. While the walk emits nothing the flags are not used.
+module lane_align_row_end (
+  input  logic [15:0] first_one,
+  input  logic [15:0] second_one,
+  input  logic [15:0] walk_remaining,
+  input  logic [15:0] walk_outside,
+  output logic [1:0]  pick_end
+);
+
+  logic [15:0] kept;
+  logic [15:0] follows;
+
+  assign kept = walk_remaining & ~walk_outside;
+
+  always_comb begin
+    for (int row = 0; row < 4; row++) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        follows[4*row + slot] = 1'b0;
+        for (int later = slot + 1; later < 4; later++) begin
+          follows[4*row + slot] = follows[4*row + slot] | kept[4*row + later];
+        end
+      end
+    end
+  end
+
+  assign pick_end[0] = !(|(first_one & follows));
+  assign pick_end[1] = !(|(second_one & follows));
+
+endmodule
+
+// =====================================================================
+// Pad of the span in hand
+// =====================================================================
+// The phase is the column's byte count modulo 4 before the chunk. The
+// last window of a span that ends its row takes the pad to the next
+// multiple of 4 as bytes of its own, which the crossbar gives as zeros
+// since no read covers them. Where real bytes and pad would pass 16, the
+// window goes without its pad (spill) and the pad follows as a piece of
+// its own. The phase after the window is what the next span's pad
+// counts from.
+module lane_align_span_pad (
+  input  logic [1:0] phase,
+  input  logic [4:0] span_bytes,
+  input  logic       span_last,
+  input  logic       span_row_end,
+  output logic [4:0] bytes,
+  output logic       last,
+  output logic       spill,
+  output logic [1:0] pad,
+  output logic [1:0] phase_after
+);
+
+  logic [1:0] sum;
+  logic       ends;
+  logic [4:0] padded;
+
+  assign sum         = phase + span_bytes[1:0];
+  assign ends        = span_last && span_row_end;
+  assign pad         = ends ? 2'(-sum) : 2'd0;
+  assign padded      = span_bytes + {3'b000, pad};
+  assign spill       = padded > 5'd16;
+  assign bytes       = spill ? span_bytes : padded;
+  assign last        = span_last && !spill;
+  assign phase_after = ends && !spill ? 2'd0 : sum;
+
+endmodule
+
+// =====================================================================
+// Pad of the head span joined whole
+// =====================================================================
+// A head span of one window that ends its row and is joined behind the
+// span in hand takes its pad at the chunk's end. Where that passes 16
+// bytes the join does not fit and is not made.
+module lane_align_head_pad (
+  input  logic [1:0] phase_after,
+  input  logic [4:0] head_bytes,
+  input  logic       head_single,
+  input  logic       head_row_end,
+  output logic [4:0] bytes
+);
+
+  logic [1:0] sum;
+  logic [1:0] pad;
+
+  assign sum   = phase_after + head_bytes[1:0];
+  assign pad   = head_single && head_row_end ? 2'(-sum) : 2'd0;
+  assign bytes = head_bytes + {3'b000, pad};
+
+endmodule
+
+// =====================================================================
+// Pad piece
+// =====================================================================
+// A window that spills issues as a window that is not the last, and the
+// span state takes the pad as its last window's byte count.
+module lane_align_pad_load (
+  input  logic [4:0] bytes_next,
+  input  logic       last_next,
+  input  logic       pad_step,
+  input  logic [1:0] pad,
+  output logic [4:0] bytes_load,
+  output logic       last_load
+);
+
+  assign bytes_load = pad_step ? {3'b000, pad} : bytes_next;
+  assign last_load  = last_next || pad_step;
+
+endmodule
diff -ruN a/lane_arg_decoder.sv b/lane_arg_decoder.sv
--- a/lane_arg_decoder.sv	2026-12-23 22:22:19.170507358 +0000
+++ b/lane_arg_decoder.sv	2026-12-23 22:22:19.176029459 +0000
@@ -8,6 +8,9 @@
   input  logic             rst_n,
   input  logic             scan_en,
 
+  // ALIGN_ROWS
+  input  logic             align_rows,
+
   // Span check on the beat entering the queue
   input  logic [511:0]     beat_data,
   input  logic [3:0]       beat_mask,
@@ -168,11 +171,33 @@
   end
 
   // Pair sum stage
+  // While ALIGN_ROWS is 1, row a's bits 1:0 enter the adder set, which
+  // rounds row b; the sum passes row a's bits 1:0 on to the prefix sum,
+  // whose adders round row a.
+  logic [1:0]  operand_low;
+  logic [18:0] pair_total;
+  logic [1:0]  pair_low;
+
+  lane_align_operand u_pair_operand (
+    .low        (length_row_a[1:0]),
+    .align_rows (align_rows),
+    .operand    (operand_low)
+  );
+
+  assign pair_total = {1'b0, length_row_a[17:2], operand_low} + {1'b0, length_row_b};
+
+  lane_align_low u_pair_low (
+    .sum        (pair_total[1:0]),
+    .keep       (length_row_a[1:0]),
+    .align_rows (align_rows),
+    .low        (pair_low)
+  );
+
   always_ff @(posedge stage_clock) begin
     pair_count      <= length_count;
     pair_length_a   <= length_row_a;
     pair_length_b   <= length_row_b;
-    pair_sum        <= {1'b0, length_row_a} + {1'b0, length_row_b};
+    pair_sum        <= {pair_total[18:2], pair_low};
     pair_column_end <= length_column_end;
     pair_error      <= length_error;
   end
diff -ruN a/lane_bank_scheduler.sv b/lane_bank_scheduler.sv
--- a/lane_bank_scheduler.sv	2026-12-23 22:22:19.170666005 +0000
+++ b/lane_bank_scheduler.sv	2026-12-23 22:22:19.353877678 +0000
@@ -26,6 +26,7 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic [1:0][4:0]       head_first_bytes,
   input  logic [1:0]            head_first_trail,
+  input  logic [1:0]            head_row_end,
   output logic [1:0]            pop_count,
 
   // Span handed over while idle
@@ -40,6 +41,7 @@
   input  logic                  direct_single,
   input  logic [4:0]            direct_first_bytes,
   input  logic                  direct_first_trail,
+  input  logic                  direct_row_end,
   output logic                  direct_take,
 
   // Data word credits
@@ -86,6 +88,41 @@
   logic       span_last;
   logic [4:0] span_bytes;
   logic       span_trail;
+  logic       span_row_end;
+
+  // Row pads
+  // The phase is the column's byte count modulo 4 after the chunks
+  // issued. The span in hand and a head span joined whole take their
+  // row's pad as bytes of the chunk; a window whose pad spills past 16
+  // bytes leaves it to a piece of its own, which reads nothing.
+  logic [1:0] phase;
+  logic [4:0] span_bytes_padded;
+  logic       span_last_padded;
+  logic       span_spill;
+  logic [1:0] span_pad;
+  logic [1:0] phase_after;
+  logic [4:0] head_bytes_padded;
+  logic       pad_only;
+
+  lane_align_span_pad u_span_pad (
+    .phase        (phase),
+    .span_bytes   (span_bytes),
+    .span_last    (span_last),
+    .span_row_end (span_row_end),
+    .bytes        (span_bytes_padded),
+    .last         (span_last_padded),
+    .spill        (span_spill),
+    .pad          (span_pad),
+    .phase_after  (phase_after)
+  );
+
+  lane_align_head_pad u_head_pad (
+    .phase_after  (phase_after),
+    .head_bytes   (head_first_bytes[0]),
+    .head_single  (head_single[0]),
+    .head_row_end (head_row_end[0]),
+    .bytes        (head_bytes_padded)
+  );
 
   logic [3:0] position;
   logic [3:0] credit;
@@ -108,9 +145,9 @@
 
   assign next_span  = head_valid[0] && !head_marker[0];
   assign after_span = head_valid[1] && !head_marker[1];
-  assign join_base  = span_valid && span_last && next_span && credit_one;
-  assign fits_whole = {1'b0, span_bytes} + {1'b0, head_first_bytes[0]} <= 6'd16;
-  assign fits_lead  = {1'b0, span_bytes} + {2'b0, head_lead_bytes[0]} <= 6'd16;
+  assign join_base  = span_valid && span_last_padded && next_span && credit_one;
+  assign fits_whole = {1'b0, span_bytes_padded} + {1'b0, head_bytes_padded} <= 6'd16;
+  assign fits_lead  = {1'b0, span_bytes_padded} + {2'b0, head_lead_bytes[0]} <= 6'd16;
 
   assign clash_lead = span_lead_bank == head_lead_bank[0]
                    || (span_trail && span_trail_bank == head_lead_bank[0]);
@@ -145,8 +182,8 @@
   assign issue_data   = span_valid && credit_one;
   assign issue        = issue_marker || issue_data;
   assign hold         = !issue && !credit_one && position != 4'd0;
-  assign join_bytes   = join_whole ? head_first_bytes[0] : (join_lead ? {1'b0, head_lead_bytes[0]} : 5'd0);
-  assign issue_bytes  = span_bytes + join_bytes;
+  assign join_bytes   = join_whole ? head_bytes_padded : (join_lead ? {1'b0, head_lead_bytes[0]} : 5'd0);
+  assign issue_bytes  = span_bytes_padded + join_bytes;
   assign position_sum = {1'b0, position} + issue_bytes;
 
   // A data word is reserved for each word the packer will send: one for a
@@ -156,8 +193,8 @@
   // because the packer sends the column end with that word. The word end
   // is summed for each join outcome beside the join test, which then
   // only chooses, to keep the credit path short.
-  assign end_alone = {2'b0, position} + {1'b0, span_bytes};
-  assign end_whole = end_alone + {1'b0, head_first_bytes[0]};
+  assign end_alone = {2'b0, position} + {1'b0, span_bytes_padded};
+  assign end_whole = end_alone + {1'b0, head_bytes_padded};
   assign end_lead  = end_alone + {2'b0, head_lead_bytes[0]};
   assign completes = join_whole ? end_whole >= 6'd16 : (join_lead ? end_lead >= 6'd16 : end_alone >= 6'd16);
 
@@ -180,7 +217,7 @@
   logic ends_alone;
   logic ends_joined;
 
-  assign ends_alone  = issue_data && span_last && !join_whole && !join_lead;
+  assign ends_alone  = issue_data && span_last_padded && !join_whole && !join_lead;
   assign ends_joined = issue_data && join_whole && head_single[0];
   assign load_direct = direct_valid && ((!span_valid && !head_valid[0])
                                      || (ends_alone && !head_valid[0])
@@ -189,8 +226,8 @@
   assign load_second = issue_data && join_whole && !head_single[0];
   assign load_shift  = issue_data && join_lead;
   assign load_after  = (ends_joined || issue_marker) && after_span;
-  assign step        = issue_data && !span_last;
-  assign clear       = issue_data && span_last && !load_first && !load_second && !load_shift && !load_after && !load_direct;
+  assign step        = issue_data && !span_last_padded;
+  assign clear       = issue_data && span_last_padded && !load_first && !load_second && !load_shift && !load_after && !load_direct;
   assign direct_take = load_direct;
 
   always_comb begin
@@ -248,6 +285,42 @@
     end
   end
 
+  // The last flag and the byte count go through the pad piece's load,
+  // so their values without it are formed here.
+  logic [4:0] span_bytes_next;
+  logic       span_last_next;
+  logic [4:0] span_bytes_load;
+  logic       span_last_load;
+
+  always_comb begin
+    span_bytes_next = span_bytes;
+    span_last_next  = span_last;
+    if (load_direct) begin
+      span_last_next  = direct_single;
+      span_bytes_next = direct_first_bytes;
+    end else if (load_first || load_after) begin
+      span_last_next  = head_single[load_after ? 1 : 0];
+      span_bytes_next = head_first_bytes[load_after ? 1 : 0];
+    end else if (load_second || load_shift || step) begin
+      span_last_next  = next_last;
+      span_bytes_next = next_last ? {1'b0, next_end_low} + 5'd1 : 5'd16;
+    end
+  end
+
+  lane_align_pad_load u_pad_load (
+    .bytes_next (span_bytes_next),
+    .last_next  (span_last_next),
+    .pad_step   (issue_data && span_spill),
+    .pad        (span_pad),
+    .bytes_load (span_bytes_load),
+    .last_load  (span_last_load)
+  );
+
+  always_ff @(posedge clk) begin
+    span_bytes <= span_bytes_load;
+    span_last  <= span_last_load;
+  end
+
   always_ff @(posedge clk) begin
     if (load_direct) begin
       span_lead_bank  <= direct_lead_bank;
@@ -257,9 +330,8 @@
       span_low        <= direct_low;
       span_end_low    <= direct_end_low;
       span_left       <= direct_windows;
-      span_last       <= direct_single;
-      span_bytes      <= direct_first_bytes;
       span_trail      <= direct_first_trail;
+      span_row_end    <= direct_row_end;
     end else if (load_first || load_after) begin
       int item;
       item = load_after ? 1 : 0;
@@ -270,9 +342,8 @@
       span_low        <= head_low[item];
       span_end_low    <= head_end_low[item];
       span_left       <= head_windows[item];
-      span_last       <= head_single[item];
-      span_bytes      <= head_first_bytes[item];
       span_trail      <= head_first_trail[item];
+      span_row_end    <= head_row_end[item];
     end else if (load_second || load_shift || step) begin
       span_lead_bank  <= next_lead_bank;
       span_lead_row   <= next_lead_row;
@@ -281,9 +352,30 @@
       span_low        <= next_low;
       span_end_low    <= next_end_low;
       span_left       <= next_left;
-      span_last       <= next_last;
-      span_bytes      <= next_last ? {1'b0, next_end_low} + 5'd1 : 5'd16;
       span_trail      <= !next_last || next_end_low[3];
+      if (load_second || load_shift) begin
+        span_row_end  <= head_row_end[0];
+      end
+    end
+  end
+
+  // Phase and pad piece
+  // A column-end marker closes the column, whose last row is padded, so
+  // it starts the next column at 0 whatever the revision of the one
+  // before.
+  always_ff @(posedge clk) begin
+    if (!rst_n || issue_marker) begin
+      phase <= 2'd0;
+    end else if (issue) begin
+      phase <= phase + issue_bytes[1:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pad_only <= 1'b0;
+    end else if (issue_data) begin
+      pad_only <= span_spill;
     end
   end
 
@@ -335,7 +427,7 @@
       chunk_second <= 1'b0;
     end else begin
       chunk_valid  <= issue || hold;
-      chunk_first  <= issue_data;
+      chunk_first  <= issue_data && !pad_only;
       chunk_second <= issue_data && (join_whole || join_lead);
     end
   end
@@ -351,7 +443,7 @@
     chunk_marker          <= issue_marker;
     chunk_position        <= position;
     chunk_bytes           <= issue_data ? issue_bytes : 5'd0;
-    chunk_second_position <= position + span_bytes[3:0];
+    chunk_second_position <= position + span_bytes_padded[3:0];
     first_lead_bank       <= span_lead_bank;
     first_lead_row        <= span_lead_row;
     first_trail_bank      <= span_trail_bank;
diff -ruN a/lane_config.sv b/lane_config.sv
--- a/lane_config.sv	2026-12-23 22:22:19.170833128 +0000
+++ b/lane_config.sv	2026-12-23 22:22:19.176867097 +0000
@@ -10,7 +10,8 @@
   input  logic [3:0]  cfg_addr,
   input  logic [31:0] cfg_data,
 
-  output logic [31:0] column_base
+  output logic [31:0] column_base,
+  output logic        align_rows
 );
 
   // Port registers
@@ -32,7 +33,6 @@
   end
 
   // COLUMN_BASE
-  // CONTROL (address 1) is reserved in this revision, so it holds no flops.
   logic base_enable;
   logic base_clock;
 
@@ -53,4 +53,14 @@
     end
   end
 
+  // CONTROL
+  // Bit 0 is ALIGN_ROWS, a plain flop. Bits 31:1 are reserved.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      align_rows <= 1'b0;
+    end else if (write_valid && write_address == 4'h1) begin
+      align_rows <= write_data[0];
+    end
+  end
+
 endmodule
diff -ruN a/lane_files.f b/lane_files.f
--- a/lane_files.f	2026-12-23 22:22:19.171034355 +0000
+++ b/lane_files.f	2026-12-23 22:22:19.177059658 +0000
@@ -1,5 +1,6 @@
 rtl/sce_clock_gate.sv
 rtl/sce_bank_ram.sv
+rtl/lane_align.sv
 rtl/lane_config.sv
 rtl/lane_ingress.sv
 rtl/lane_desc_queue.sv
diff -ruN a/lane_prefix_sum.sv b/lane_prefix_sum.sv
--- a/lane_prefix_sum.sv	2026-12-23 22:22:19.171200216 +0000
+++ b/lane_prefix_sum.sv	2026-12-23 22:22:19.177277566 +0000
@@ -7,6 +7,9 @@
 
   input  logic [31:0] column_base,
 
+  // ALIGN_ROWS
+  input  logic        align_rows,
+
   // Row pair
   // verilator lint_off UNUSEDSIGNAL
   input  logic        pair_valid,
@@ -50,7 +53,41 @@
 
   // Running offset
   // The pair sum arrives from the decoder, so the loop is a two-input add.
-  assign running_sum = running + 32'(pair_sum);
+  // While ALIGN_ROWS is 1 the running offset's bits 1:0 enter both adders
+  // set, which rounds row a, whose bits 1:0 the pair sum passes on; bits
+  // 1:0 of both sums are the running offset's, which COLUMN_BASE gives.
+  logic [1:0]  running_low;
+  logic [31:0] sum_b;
+  logic [31:0] sum_a;
+  logic [31:0] offset_a;
+  logic [1:0]  low_a;
+  logic [1:0]  low_b;
+
+  lane_align_operand u_operand (
+    .low        (running[1:0]),
+    .align_rows (align_rows),
+    .operand    (running_low)
+  );
+
+  assign sum_b = {running[31:2], running_low} + 32'(pair_sum);
+  assign sum_a = {running[31:2], running_low} + 32'(pair_length_a);
+
+  lane_align_low u_low_b (
+    .sum        (sum_b[1:0]),
+    .keep       (running[1:0]),
+    .align_rows (align_rows),
+    .low        (low_b)
+  );
+
+  lane_align_low u_low_a (
+    .sum        (sum_a[1:0]),
+    .keep       (running[1:0]),
+    .align_rows (align_rows),
+    .low        (low_a)
+  );
+
+  assign running_sum = {sum_b[31:2], low_b};
+  assign offset_a    = {sum_a[31:2], low_a};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -70,7 +107,7 @@
       offsets_column_end <= pair_column_end;
       offsets_error      <= pair_error;
       if (pair_valid) begin
-        offsets_a <= running + 32'(pair_length_a);
+        offsets_a <= offset_a;
         offsets_b <= running_sum;
         if (pair_column_end) begin
           running <= column_base;
diff -ruN a/lane_span_queue.sv b/lane_span_queue.sv
--- a/lane_span_queue.sv	2026-12-23 22:22:19.171254197 +0000
+++ b/lane_span_queue.sv	2026-12-23 22:22:19.177480767 +0000
@@ -8,6 +8,9 @@
   input  logic              rst_n,
   input  logic              scan_en,
 
+  // ALIGN_ROWS
+  input  logic              align_rows,
+
   // Queued beat, or the beat entering the empty queue
   input  logic              queue_valid,
   input  logic              queue_bypass,
@@ -35,6 +38,7 @@
   output logic [1:0][4:0]   head_first_bytes,
   output logic [1:0][3:0]   head_lead_bytes,
   output logic [1:0]        head_first_trail,
+  output logic [1:0]        head_row_end,
   input  logic [1:0]        pop_count,
 
   // Span handed straight to the scheduler
@@ -49,6 +53,7 @@
   output logic              direct_single,
   output logic [4:0]        direct_first_bytes,
   output logic              direct_first_trail,
+  output logic              direct_row_end,
   input  logic              direct_take,
 
   output logic              busy
@@ -223,8 +228,23 @@
     end
   end
 
+  // Row ends
+  // While ALIGN_ROWS is 0 no pick ends a row, so the scheduler adds no
+  // pad.
+  logic [1:0] pick_end;
+  logic [1:0] select_end;
+
+  lane_align_row_end u_row_end (
+    .first_one      (first_one),
+    .second_one     (second_one),
+    .walk_remaining (walk_remaining),
+    .walk_outside   (walk_outside),
+    .pick_end       (pick_end)
+  );
+
   always_ff @(posedge clk) begin
     if (advance) begin
+      select_end     <= pick_end & {2{align_rows}};
       select_marker  <= item_marker;
       select_outside <= pick_outside;
       select_address <= pick_address;
@@ -241,6 +261,7 @@
   logic [1:0]       place_outside;
   logic [1:0][13:0] place_address;
   logic [1:0][14:0] place_length;
+  logic [1:0]       place_end;
   logic [1:0][2:0]  place_lead_bank;
   logic [1:0][7:0]  place_lead_row;
   logic [1:0][2:0]  place_trail_bank;
@@ -269,6 +290,7 @@
     assign place_outside    = select_outside;
     assign place_address    = select_address;
     assign place_length     = select_length;
+    assign place_end        = select_end;
     assign place_lead_bank  = divide_lead_bank;
     assign place_lead_row   = divide_lead_row;
     assign place_trail_bank = divide_trail_bank;
@@ -288,6 +310,7 @@
         place_outside    <= select_outside;
         place_address    <= select_address;
         place_length     <= select_length;
+        place_end        <= select_end;
         place_lead_bank  <= divide_lead_bank;
         place_lead_row   <= divide_lead_row;
         place_trail_bank <= divide_trail_bank;
@@ -309,6 +332,7 @@
       logic [9:0]  windows;
       logic [5:0]  short_end;
       logic        single;
+      logic [3:0]  lead_bytes;
       low       = place_address[item][2:0];
       last      = 14'({12'd0, low} + place_length[item] - 15'd1);
       end_low   = last[3:0];
@@ -327,7 +351,11 @@
       item_entry[item][F_SINGLE]           = single;
       item_entry[item][F_TWO]              = windows == 10'd1;
       item_entry[item][F_FIRST_BYTES +: 5] = single ? place_length[item][4:0] : 5'(5'd16 - {2'b0, low});
-      item_entry[item][F_LEAD_BYTES +: 4]  = 4'(4'd8 - {1'b0, low});
+      // The lead-byte count's bit 0 equals the low address bit 0, so
+      // the entry holds the row-end flag there and the head forms the
+      // bit again.
+      lead_bytes                           = 4'(4'd8 - {1'b0, low});
+      item_entry[item][F_LEAD_BYTES +: 4]  = {lead_bytes[3:1], place_end[item]};
       item_entry[item][F_FIRST_TRAIL]      = !single || short_end > 6'd8;
     end
   end
@@ -403,18 +431,27 @@
   assign direct_single      = item_entry[0][F_SINGLE];
   assign direct_first_bytes = item_entry[0][F_FIRST_BYTES +: 5];
   assign direct_first_trail = item_entry[0][F_FIRST_TRAIL];
+  assign direct_row_end     = item_entry[0][F_LEAD_BYTES];
 
   // Head entries
   // The read pointer is one-hot, so the head is a plain AND-OR of the
-  // entries on the scheduler loop.
+  // entries on the scheduler loop. Each entry's lead-byte bit 0 is
+  // formed from its low address bit 0, and its row-end flag goes to the
+  // head apart.
   always_comb begin
     for (int item = 0; item < 2; item++) begin
       logic [ENTRY_WIDTH-1:0] head;
+      logic                   row_end;
       logic [DEPTH-1:0]       select;
-      select = item == 0 ? read_select : {read_select[DEPTH-2:0], read_select[DEPTH-1]};
-      head   = '0;
+      select  = item == 0 ? read_select : {read_select[DEPTH-2:0], read_select[DEPTH-1]};
+      head    = '0;
+      row_end = 1'b0;
       for (int index = 0; index < DEPTH; index++) begin
-        head = head | ({ENTRY_WIDTH{select[index]}} & entry[index]);
+        logic [ENTRY_WIDTH-1:0] value;
+        value               = entry[index];
+        value[F_LEAD_BYTES] = value[F_LOW];
+        head    = head | ({ENTRY_WIDTH{select[index]}} & value);
+        row_end = row_end | (select[index] & entry[index][F_LEAD_BYTES]);
       end
       head_marker[item]      = head[F_MARKER];
       head_low[item]         = head[F_LOW +: 3];
@@ -429,6 +466,7 @@
       head_first_bytes[item] = head[F_FIRST_BYTES +: 5];
       head_lead_bytes[item]  = head[F_LEAD_BYTES +: 4];
       head_first_trail[item] = head[F_FIRST_TRAIL];
+      head_row_end[item]     = row_end;
     end
   end
 
diff -ruN a/reference/lane_prefix_sum.sv b/reference/lane_prefix_sum.sv
--- a/reference/lane_prefix_sum.sv	2026-12-23 22:22:19.171406712 +0000
+++ b/reference/lane_prefix_sum.sv	2026-12-23 22:22:19.177792951 +0000
@@ -7,6 +7,9 @@
 
   input  logic [31:0] column_base,
 
+  // ALIGN_ROWS
+  input  logic        align_rows,
+
   // Row pair
   // verilator lint_off UNUSEDSIGNAL
   input  logic        pair_valid,
@@ -36,6 +39,14 @@
   logic [31:0] running;
   logic        fresh;
 
+  // Row lengths as the offsets count them: while ALIGN_ROWS is 1 each
+  // row takes its length rounded up to a multiple of 4 bytes
+  logic [31:0] length_a;
+  logic [31:0] length_b;
+
+  assign length_a = align_rows ? (32'(pair_length_a) + 32'd3) & ~32'd3 : 32'(pair_length_a);
+  assign length_b = align_rows ? (32'(pair_length_b) + 32'd3) & ~32'd3 : 32'(pair_length_b);
+
   // Hold enable
   assign advance = egress_state == 2'b00;
 
@@ -58,12 +69,12 @@
       offsets_column_end <= pair_column_end;
       offsets_error      <= pair_error;
       if (pair_valid) begin
-        offsets_a <= running + 32'(pair_length_a);
-        offsets_b <= running + 32'(pair_length_a) + 32'(pair_length_b);
+        offsets_a <= running + length_a;
+        offsets_b <= running + length_a + length_b;
         if (pair_column_end) begin
           running <= column_base;
         end else begin
-          running <= running + 32'(pair_length_a) + 32'(pair_length_b);
+          running <= running + length_a + length_b;
         end
       end else if (fresh) begin
         running <= column_base;
diff -ruN a/sce_lane.sv b/sce_lane.sv
--- a/sce_lane.sv	2026-12-23 22:22:19.171649817 +0000
+++ b/sce_lane.sv	2026-12-23 22:22:19.177975423 +0000
@@ -65,6 +65,7 @@
   // Configuration
   // ===================================================================
   logic [31:0] column_base;
+  logic        align_rows;
 
   lane_config u_config (
     .clk         (clk_core),
@@ -73,7 +74,8 @@
     .cfg_valid   (cfg_valid),
     .cfg_addr    (cfg_addr),
     .cfg_data    (cfg_data),
-    .column_base (column_base)
+    .column_base (column_base),
+    .align_rows  (align_rows)
   );
 
   // ===================================================================
@@ -201,6 +203,7 @@
     .clk              (clk_core),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
+    .align_rows       (align_rows),
     .beat_data        (beat_data),
     .beat_mask        (beat_mask),
     .beat_used        (beat_used),
@@ -231,6 +234,7 @@
     .clk                (clk_core),
     .rst_n              (rst_n),
     .column_base        (column_base),
+    .align_rows         (align_rows),
     .pair_valid         (pair_valid),
     .pair_count         (pair_count),
     .pair_length_a      (pair_length_a),
@@ -267,6 +271,7 @@
   logic [1:0][4:0]        head_first_bytes;
   logic [1:0][3:0]        head_lead_bytes;
   logic [1:0]             head_first_trail;
+  logic [1:0]             head_row_end;
   logic                   direct_valid;
   logic [2:0]             direct_low;
   logic [3:0]             direct_end_low;
@@ -278,6 +283,7 @@
   logic                   direct_single;
   logic [4:0]             direct_first_bytes;
   logic                   direct_first_trail;
+  logic                   direct_row_end;
   logic                   direct_take;
   logic [1:0]             pop_count;
   logic                   span_busy;
@@ -333,6 +339,7 @@
     .clk                (clk_core),
     .rst_n              (rst_n),
     .scan_en            (scan_en),
+    .align_rows         (align_rows),
     .queue_valid        (queue_valid),
     .queue_bypass       (queue_bypass),
     .beat_outside       (beat_outside),
@@ -357,6 +364,7 @@
     .head_first_bytes   (head_first_bytes),
     .head_lead_bytes    (head_lead_bytes),
     .head_first_trail   (head_first_trail),
+    .head_row_end       (head_row_end),
     .pop_count          (pop_count),
     .direct_valid       (direct_valid),
     .direct_low         (direct_low),
@@ -369,6 +377,7 @@
     .direct_single      (direct_single),
     .direct_first_bytes (direct_first_bytes),
     .direct_first_trail (direct_first_trail),
+    .direct_row_end     (direct_row_end),
     .direct_take        (direct_take),
     .busy               (span_busy)
   );
@@ -394,6 +403,7 @@
     .head_first_bytes   (head_first_bytes),
     .head_lead_bytes    (head_lead_bytes),
     .head_first_trail   (head_first_trail),
+    .head_row_end       (head_row_end),
     .pop_count          (pop_count),
     .direct_valid       (direct_valid),
     .direct_low         (direct_low),
@@ -406,6 +416,7 @@
     .direct_single      (direct_single),
     .direct_first_bytes (direct_first_bytes),
     .direct_first_trail (direct_first_trail),
+    .direct_row_end     (direct_row_end),
     .direct_take        (direct_take),
     .credit_return      (credit_return),
     .read_valid         (read_valid),
