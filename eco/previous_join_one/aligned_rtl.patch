diff -ruN a/lane_align.sv b/lane_align.sv
--- a/lane_align.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/lane_align.sv	2026-12-24 04:31:21.261498118 +0000
@@ -0,0 +1,196 @@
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
+// The last piece of a span that ends its row takes the pad to the next
+// multiple of 4 as bytes of its own, which the crossbar gives as zeros
+// since no read covers them. Where real bytes and pad would pass 16, the
+// piece fills the chunk (spill) and the rest of the pad follows as a
+// piece of its own. The phase after the piece is what the next span's
+// pad counts from.
+module lane_align_span_pad (
+  input  logic [1:0] phase,
+  input  logic [4:0] span_bytes,
+  input  logic       span_last,
+  input  logic       span_row_end,
+  output logic [4:0] bytes,
+  output logic       last,
+  output logic       spill,
+  output logic [1:0] rest,
+  output logic [1:0] phase_after
+);
+
+  logic [1:0] sum;
+  logic [1:0] pad;
+  logic [4:0] padded;
+
+  assign sum         = phase + span_bytes[1:0];
+  assign pad         = span_last && span_row_end ? 2'(-sum) : 2'd0;
+  assign padded      = span_bytes + {3'b000, pad};
+  assign spill       = padded > 5'd16;
+  assign bytes       = spill ? 5'd16 : padded;
+  assign last        = span_last && !spill;
+  assign rest        = padded[1:0];
+  assign phase_after = phase + bytes[1:0];
+
+endmodule
+
+// =====================================================================
+// Pad of the head span joined whole
+// =====================================================================
+// A head span that ends its row and is joined whole behind the span in
+// hand takes its pad at the chunk's end. Where the two spans' bytes fit
+// 16 and the pad does not, the clash test is given no distance between
+// the banks, so that the join is not made and the head span goes on
+// alone in the next cycle.
+module lane_align_head_pad (
+  input  logic [1:0] phase_after,
+  input  logic [4:0] head_bytes,
+  input  logic       head_single,
+  input  logic       head_row_end,
+  input  logic [5:0] join_sum,
+  input  logic [2:0] distance_in,
+  output logic [1:0] pad,
+  output logic [2:0] distance
+);
+
+  logic [1:0] sum;
+  logic       refuse;
+
+  assign sum      = phase_after + head_bytes[1:0];
+  assign pad      = head_single && head_row_end ? 2'(-sum) : 2'd0;
+  assign refuse   = join_sum <= 6'd16 && join_sum + {4'b0000, pad} > 6'd16;
+  assign distance = refuse ? 3'd0 : distance_in;
+
+endmodule
+
+// =====================================================================
+// Byte sum of a whole join with the head span's pad
+// =====================================================================
+module lane_align_sum_pad (
+  input  logic [5:0] sum_in,
+  input  logic [1:0] pad,
+  output logic [5:0] sum
+);
+
+  assign sum = sum_in + {4'b0000, pad};
+
+endmodule
+
+// =====================================================================
+// Phase
+// =====================================================================
+module lane_align_phase (
+  input  logic [1:0] phase,
+  input  logic [1:0] position,
+  input  logic [1:0] chunk_end,
+  input  logic       issue_data,
+  input  logic       issue_marker,
+  output logic [1:0] phase_next
+);
+
+  logic [1:0] offset;
+
+  assign offset = phase - position;
+
+  always_comb begin
+    phase_next = phase;
+    if (issue_marker) begin
+      phase_next = 2'd0;
+    end else if (issue_data) begin
+      phase_next = chunk_end + offset;
+    end
+  end
+
+endmodule
+
+// =====================================================================
+// Pad piece
+// =====================================================================
+// A piece that spills issues as one that is not the last, and the span
+// state takes the rest of the pad as its last piece's byte count.
+module lane_align_pad_load (
+  input  logic [4:0] bytes_next,
+  input  logic       last_next,
+  input  logic       pad_step,
+  input  logic [1:0] rest,
+  output logic [4:0] bytes_load,
+  output logic       last_load
+);
+
+  assign bytes_load = pad_step ? {3'b000, rest} : bytes_next;
+  assign last_load  = last_next || pad_step;
+
+endmodule
diff -ruN a/lane_arg_decoder.sv b/lane_arg_decoder.sv
--- a/lane_arg_decoder.sv	2026-12-24 03:25:27.598839157 +0000
+++ b/lane_arg_decoder.sv	2026-12-24 04:00:24.567842137 +0000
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
--- a/lane_bank_scheduler.sv	2026-12-24 04:24:54.917429905 +0000
+++ b/lane_bank_scheduler.sv	2026-12-24 04:31:21.260515778 +0000
@@ -17,6 +17,7 @@
   input  logic [1:0][7:0]       head_row,
   input  logic [1:0][14:0]      head_length,
   input  logic [1:0]            head_single,
+  input  logic [1:0]            head_row_end,
   output logic [1:0]            pop_count,
 
   // Span handed over while idle
@@ -26,6 +27,7 @@
   input  logic [7:0]            direct_row,
   input  logic [14:0]           direct_length,
   input  logic                  direct_single,
+  input  logic                  direct_row_end,
   output logic                  direct_take,
 
   // Data word credits
@@ -73,6 +75,32 @@
   logic [1:0]  span_words;
 
   assign span_reach = {2'b0, span_low} + span_bytes;
+
+  // Row pads
+  // The phase is the column's byte count modulo 4 before the chunk. The
+  // last piece of a span that ends its row takes the row's pad as bytes
+  // of the chunk, which read nothing. Where the pad passes 16 bytes, the
+  // chunk is filled and the rest follows as a piece of its own.
+  logic       span_row_end;
+  logic [1:0] phase;
+  logic [4:0] span_bytes_padded;
+  logic       span_last_padded;
+  logic       span_spill;
+  logic [1:0] span_rest;
+  logic [1:0] phase_after;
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
+    .rest         (span_rest),
+    .phase_after  (phase_after)
+  );
   assign span_words = span_reach > 5'd16 ? 2'd3 : (span_reach > 5'd8 ? 2'd2 : 2'd1);
 
   logic [3:0] position;
@@ -101,15 +129,34 @@
   logic       joined;
   (* keep *) logic       join_whole;
   (* keep *) logic [5:0] join_sum;
+  logic [5:0] join_sum_unpadded;
   logic       join_part;
 
   assign next_span  = head_valid[0] && !head_marker[0];
   assign after_span = head_valid[1] && !head_marker[1];
-  assign join_base  = span_valid && span_last && next_span && credit_one;
+  assign join_base  = span_valid && span_last_padded && next_span && credit_one;
   assign head_bytes = head_single[0] ? head_length[0][4:0] : 5'd16;
   assign head_end   = {3'b0, head_low[0]} + {1'b0, head_length[0][4:0]};
-  assign space      = 5'd16 - span_bytes;
-  assign distance   = 3'((4'(head_bank[0]) + 4'(BANKS) - 4'(span_bank)) % 4'(BANKS));
+  assign space      = 5'd16 - span_bytes_padded;
+  // A head span that ends its row takes its pad when joined whole. A
+  // join that fits without the pad and not with it is not made: the
+  // clash test then sees no distance between the banks. The pad may pass
+  // the banks' reach, since it reads nothing.
+  logic [2:0] bank_distance;
+  logic [1:0] head_pad;
+
+  assign bank_distance = 3'((4'(head_bank[0]) + 4'(BANKS) - 4'(span_bank)) % 4'(BANKS));
+
+  lane_align_head_pad u_head_pad (
+    .phase_after  (phase_after),
+    .head_bytes   (head_bytes),
+    .head_single  (head_single[0]),
+    .head_row_end (head_row_end[0]),
+    .join_sum     (join_sum_unpadded),
+    .distance_in  (bank_distance),
+    .pad          (head_pad),
+    .distance     (distance)
+  );
   assign room_none  = {1'b0, distance} < {1'b0, span_words};
   assign room_one   = !room_none && 4'(distance) == 4'(BANKS - 1);
   assign room_two   = !room_none && 4'(distance) == 4'(BANKS - 2);
@@ -129,7 +176,14 @@
   assign reach_short = reach < space;
   assign take        = reach_short ? reach : space;
   assign joined      = join_base && !room_none && space != 5'd0;
-  assign join_sum    = {1'b0, span_bytes} + {1'b0, head_bytes};
+  assign join_sum_unpadded = {1'b0, span_bytes_padded} + {1'b0, head_bytes};
+
+  // A head span joined whole ends the chunk with its pad
+  lane_align_sum_pad u_sum_pad (
+    .sum_in  (join_sum_unpadded),
+    .pad     (head_pad),
+    .sum     (join_sum)
+  );
   assign join_whole  = joined && head_single[0] && join_sum <= 6'd16
                     && !(room_one && head_end > 6'd8) && !(room_two && head_end > 6'd16);
   assign join_part   = joined && !join_whole;
@@ -163,15 +217,15 @@
   // chooses. A chunk that takes the whole space ends 16 bytes on.
   logic [4:0] reach_bytes;
 
-  assign end_alone   = {2'b0, position} + {1'b0, span_bytes};
+  assign end_alone   = {2'b0, position} + {1'b0, span_bytes_padded};
   assign end_head    = {2'b0, position} + join_sum;
   assign end_reach   = end_alone + {1'b0, reach};
-  assign reach_bytes = span_bytes + reach;
+  assign reach_bytes = span_bytes_padded + reach;
 
   always_comb begin
     if (!joined) begin
       chunk_end   = end_alone;
-      issue_bytes = span_bytes;
+      issue_bytes = span_bytes_padded;
     end else if (join_whole) begin
       chunk_end   = end_head;
       issue_bytes = join_sum[4:0];
@@ -209,7 +263,7 @@
   logic ends_alone;
   logic ends_joined;
 
-  assign ends_alone  = issue_data && span_last && !joined;
+  assign ends_alone  = issue_data && span_last_padded && !joined;
   assign ends_joined = issue_data && join_whole;
   assign load_direct = direct_valid && ((!span_valid && !head_valid[0])
                                      || (ends_alone && !head_valid[0])
@@ -217,8 +271,8 @@
   assign load_first  = (!span_valid && next_span) || (ends_alone && next_span);
   assign load_part   = issue_data && join_part;
   assign load_after  = (ends_joined || issue_marker) && after_span;
-  assign step        = issue_data && !span_last;
-  assign clear       = issue_data && span_last && !load_first && !load_part && !load_after && !load_direct;
+  assign step        = issue_data && !span_last_padded;
+  assign clear       = issue_data && span_last_padded && !load_first && !load_part && !load_after && !load_direct;
   assign direct_take = load_direct;
 
   always_comb begin
@@ -278,30 +332,96 @@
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
+      span_bytes_next = direct_single ? direct_length[4:0] : 5'd16;
+    end else if (load_first || load_after) begin
+      span_last_next  = head_single[load_after ? 1 : 0];
+      span_bytes_next = head_single[load_after ? 1 : 0] ? head_length[load_after ? 1 : 0][4:0] : 5'd16;
+    end else if (load_part || step) begin
+      span_last_next  = next_left <= 15'd16;
+      span_bytes_next = next_left <= 15'd16 ? next_left[4:0] : 5'd16;
+    end
+  end
+
+  lane_align_pad_load u_pad_load (
+    .bytes_next (span_bytes_next),
+    .last_next  (span_last_next),
+    .pad_step   (issue_data && span_spill),
+    .rest       (span_rest),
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
-      span_bank  <= direct_bank;
-      span_row   <= direct_row;
-      span_low   <= direct_low;
-      span_left  <= direct_length;
-      span_last  <= direct_single;
-      span_bytes <= direct_single ? direct_length[4:0] : 5'd16;
+      span_bank    <= direct_bank;
+      span_row     <= direct_row;
+      span_low     <= direct_low;
+      span_left    <= direct_length;
+      span_row_end <= direct_row_end;
     end else if (load_first || load_after) begin
       int item;
       item = load_after ? 1 : 0;
-      span_bank  <= head_bank[item];
-      span_row   <= head_row[item];
-      span_low   <= head_low[item];
-      span_left  <= head_length[item];
-      span_last  <= head_single[item];
-      span_bytes <= head_single[item] ? head_length[item][4:0] : 5'd16;
+      span_bank    <= head_bank[item];
+      span_row     <= head_row[item];
+      span_low     <= head_low[item];
+      span_left    <= head_length[item];
+      span_row_end <= head_row_end[item];
     end else if (load_part || step) begin
-      span_bank  <= next_bank;
-      span_row   <= next_row;
-      span_low   <= next_low;
-      span_left  <= next_left;
-      span_last  <= next_left <= 15'd16;
-      span_bytes <= next_left <= 15'd16 ? next_left[4:0] : 5'd16;
+      span_bank    <= next_bank;
+      span_row     <= next_row;
+      span_low     <= next_low;
+      span_left    <= next_left;
+      if (load_part) begin
+        span_row_end <= head_row_end[0];
+      end
+    end
+  end
+
+  // Phase and pad piece
+  // The phase moves by each data chunk's bytes, which take the output
+  // position from its value to the chunk's end, and a column-end marker
+  // clears it.
+  logic [1:0] phase_next;
+
+  lane_align_phase u_phase (
+    .phase        (phase),
+    .position     (position[1:0]),
+    .chunk_end    (chunk_end[1:0]),
+    .issue_data   (issue_data),
+    .issue_marker (issue_marker),
+    .phase_next   (phase_next)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phase <= 2'd0;
+    end else begin
+      phase <= phase_next;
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
 
@@ -354,7 +474,7 @@
       chunk_second <= 1'b0;
     end else begin
       chunk_valid  <= issue || hold;
-      chunk_first  <= issue_data;
+      chunk_first  <= issue_data && !pad_only;
       chunk_second <= issue_data && joined;
     end
   end
@@ -370,7 +490,7 @@
     chunk_marker          <= issue_marker;
     chunk_position        <= position;
     chunk_bytes           <= issue_data ? issue_bytes : 5'd0;
-    chunk_second_position <= position + span_bytes[3:0];
+    chunk_second_position <= position + span_bytes_padded[3:0];
     first_bank            <= span_bank;
     first_row             <= span_row;
     first_row_next        <= span_row + 8'd1;
diff -ruN a/lane_config.sv b/lane_config.sv
--- a/lane_config.sv	2026-12-24 03:25:27.599009737 +0000
+++ b/lane_config.sv	2026-12-24 04:00:24.566374018 +0000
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
--- a/lane_files.f	2026-12-24 03:25:27.599219089 +0000
+++ b/lane_files.f	2026-12-24 04:00:24.566590023 +0000
@@ -1,5 +1,6 @@
 rtl/sce_clock_gate.sv
 rtl/sce_bank_ram.sv
+rtl/lane_align.sv
 rtl/lane_config.sv
 rtl/lane_ingress.sv
 rtl/lane_desc_queue.sv
diff -ruN a/lane_prefix_sum.sv b/lane_prefix_sum.sv
--- a/lane_prefix_sum.sv	2026-12-24 03:25:27.599439562 +0000
+++ b/lane_prefix_sum.sv	2026-12-24 04:00:24.566802911 +0000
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
--- a/lane_span_queue.sv	2026-12-24 03:25:27.599498131 +0000
+++ b/lane_span_queue.sv	2026-12-24 04:00:24.566949706 +0000
@@ -8,6 +8,9 @@
   input  logic              rst_n,
   input  logic              scan_en,
 
+  // ALIGN_ROWS
+  input  logic              align_rows,
+
   // Queued beat, or the beat entering the empty queue
   input  logic              queue_valid,
   input  logic              queue_bypass,
@@ -28,6 +31,7 @@
   output logic [1:0][7:0]   head_row,
   output logic [1:0][14:0]  head_length,
   output logic [1:0]        head_single,
+  output logic [1:0]        head_row_end,
   input  logic [1:0]        pop_count,
 
   // Span handed straight to the scheduler
@@ -37,6 +41,7 @@
   output logic [7:0]        direct_row,
   output logic [14:0]       direct_length,
   output logic              direct_single,
+  output logic              direct_row_end,
   input  logic              direct_take,
 
   output logic              busy
@@ -51,7 +56,8 @@
   localparam int F_ROW       = 7;
   localparam int F_LENGTH    = 15;
   localparam int F_SINGLE    = 30;
-  localparam int ENTRY_WIDTH = 31;
+  localparam int F_ROW_END   = 31;
+  localparam int ENTRY_WIDTH = 32;
 
   logic advance;
 
@@ -204,8 +210,23 @@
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
@@ -221,6 +242,7 @@
   logic [1:0]       place_outside;
   logic [1:0][13:0] place_address;
   logic [1:0][14:0] place_length;
+  logic [1:0]       place_end;
   logic [1:0][2:0]  place_bank;
   logic [1:0][7:0]  place_row;
   logic [1:0][2:0]  divide_bank;
@@ -241,6 +263,7 @@
     assign place_outside = select_outside;
     assign place_address = select_address;
     assign place_length  = select_length;
+    assign place_end     = select_end;
     assign place_bank    = divide_bank;
     assign place_row     = divide_row;
   end else begin : g_divide
@@ -258,6 +281,7 @@
         place_outside <= select_outside;
         place_address <= select_address;
         place_length  <= select_length;
+        place_end     <= select_end;
         place_bank    <= divide_bank;
         place_row     <= divide_row;
       end
@@ -276,6 +300,7 @@
       item_entry[item][F_ROW +: 8]     = place_row[item];
       item_entry[item][F_LENGTH +: 15] = place_length[item];
       item_entry[item][F_SINGLE]       = place_length[item] <= 15'd16;
+      item_entry[item][F_ROW_END]      = place_end[item];
     end
   end
 
@@ -345,6 +370,7 @@
   assign direct_row    = item_entry[0][F_ROW +: 8];
   assign direct_length = item_entry[0][F_LENGTH +: 15];
   assign direct_single = item_entry[0][F_SINGLE];
+  assign direct_row_end = item_entry[0][F_ROW_END];
 
   // Head entries
   // The read pointer is one-hot, so the head is a plain AND-OR of the
@@ -364,6 +390,7 @@
       head_row[item]    = head[F_ROW +: 8];
       head_length[item] = head[F_LENGTH +: 15];
       head_single[item] = head[F_SINGLE];
+      head_row_end[item] = head[F_ROW_END];
     end
   end
 
diff -ruN a/reference/lane_prefix_sum.sv b/reference/lane_prefix_sum.sv
--- a/reference/lane_prefix_sum.sv	2026-12-24 03:25:27.599666657 +0000
+++ b/reference/lane_prefix_sum.sv	2026-12-24 04:00:24.567073789 +0000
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
--- a/sce_lane.sv	2026-12-24 03:25:27.599986486 +0000
+++ b/sce_lane.sv	2026-12-24 04:00:24.567139612 +0000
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
@@ -260,12 +264,14 @@
   logic [1:0][7:0]        head_row;
   logic [1:0][14:0]       head_length;
   logic [1:0]             head_single;
+  logic [1:0]             head_row_end;
   logic                   direct_valid;
   logic [2:0]             direct_low;
   logic [2:0]             direct_bank;
   logic [7:0]             direct_row;
   logic [14:0]            direct_length;
   logic                   direct_single;
+  logic                   direct_row_end;
   logic                   direct_take;
   logic [1:0]             pop_count;
   logic                   span_busy;
@@ -321,6 +327,7 @@
     .clk                (clk_core),
     .rst_n              (rst_n),
     .scan_en            (scan_en),
+    .align_rows         (align_rows),
     .queue_valid        (queue_valid),
     .queue_bypass       (queue_bypass),
     .beat_outside       (beat_outside),
@@ -338,6 +345,7 @@
     .head_row           (head_row),
     .head_length        (head_length),
     .head_single        (head_single),
+    .head_row_end       (head_row_end),
     .pop_count          (pop_count),
     .direct_valid       (direct_valid),
     .direct_low         (direct_low),
@@ -345,6 +353,7 @@
     .direct_row         (direct_row),
     .direct_length      (direct_length),
     .direct_single      (direct_single),
+    .direct_row_end     (direct_row_end),
     .direct_take        (direct_take),
     .busy               (span_busy)
   );
@@ -363,6 +372,7 @@
     .head_row           (head_row),
     .head_length        (head_length),
     .head_single        (head_single),
+    .head_row_end       (head_row_end),
     .pop_count          (pop_count),
     .direct_valid       (direct_valid),
     .direct_low         (direct_low),
@@ -370,6 +380,7 @@
     .direct_row         (direct_row),
     .direct_length      (direct_length),
     .direct_single      (direct_single),
+    .direct_row_end     (direct_row_end),
     .direct_take        (direct_take),
     .credit_return      (credit_return),
     .read_valid         (read_valid),
