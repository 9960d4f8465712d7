diff -ruN a/lane_align.sv b/lane_align.sv
--- a/lane_align.sv
+++ b/lane_align.sv
@@ -0,0 +1,194 @@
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
+// Row ends of the picks
+// =====================================================================
+// A pick ends its row when no kept span inside the buffer follows it in
+// the row. The spans that may follow are known before the picks are,
+// so each slot's flag is formed beside the walk and the picks only
+// select it. While the walk emits nothing the flags are not used.
+module lane_align_row_end (
+  input  logic [3:0][15:0] pick_one,
+  input  logic [15:0]      walk_remaining,
+  input  logic [15:0]      walk_outside,
+  input  logic             align_rows,
+  output logic [3:0]       pick_end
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
+    for (int item = 0; item < 4; item++) begin
+      pick_end[item] = align_rows && !(|(pick_one[item] & follows));
+    end
+  end
+
+endmodule
+
+// =====================================================================
+// Pad of a piece that ends a row
+// =====================================================================
+// The pad brings the column's byte count after the piece to a multiple
+// of 4. The phase is the count modulo 4 before the chunk, and before
+// the piece's bytes that of the pieces ahead of it in the chunk.
+module lane_align_pad (
+  input  logic [1:0] phase,
+  input  logic [1:0] ahead,
+  input  logic [1:0] bytes,
+  input  logic       row_end,
+  output logic [1:0] pad
+);
+
+  assign pad = row_end ? 2'(-(phase + ahead + bytes)) : 2'd0;
+
+endmodule
+
+// =====================================================================
+// Bytes of the span in hand
+// =====================================================================
+// The padded bytes stand in for the span's bytes wherever the chunk
+// counts them. A spill fills the chunk, and the rest of the pad is left
+// in the low bits.
+module lane_align_fill (
+  input  logic [4:0] bytes,
+  input  logic [1:0] pad,
+  input  logic       valid,
+  output logic [4:0] fill,
+  output logic       spill,
+  output logic [1:0] rest
+);
+
+  logic [5:0] padded;
+
+  assign padded = {1'b0, bytes} + {4'b0, pad};
+  assign spill  = valid && padded > 6'd16;
+  assign fill   = spill ? 5'd16 : padded[4:0];
+  assign rest   = padded[1:0];
+
+endmodule
+
+// A span that spills does not end with its chunk
+module lane_align_end (
+  input  logic ends_in,
+  input  logic spill,
+  output logic ends
+);
+
+  assign ends = ends_in && !spill;
+
+endmodule
+
+module lane_align_bytes_load (
+  input  logic [4:0] bytes_next,
+  input  logic       pad_step,
+  input  logic [1:0] rest,
+  output logic [4:0] bytes
+);
+
+  assign bytes = pad_step ? {3'b000, rest} : bytes_next;
+
+endmodule
+
+// =====================================================================
+// Pads of the head spans
+// =====================================================================
+// Each sum is the bytes ahead of a head and its own, without the pads of
+// the heads before it. A head that ends its row adds the pad that takes
+// the phase and its padded sum to a multiple of 4, and is refused where
+// its sum fits 16 bytes and the padded sum does not.
+module lane_align_head_pads #(
+  parameter int HEADS = 3
+) (
+  input  logic [HEADS-1:0][5:0] sum_in,
+  input  logic [1:0]            phase,
+  input  logic [HEADS-1:0]      single,
+  input  logic [HEADS-1:0]      row_end,
+  output logic [HEADS-1:0][5:0] sum,
+  output logic [HEADS-1:0]      refuse
+);
+
+  always_comb begin
+    logic [5:0] pads;
+    pads = '0;
+    for (int head = 0; head < HEADS; head++) begin
+      logic [5:0] unpadded;
+      logic [1:0] pad;
+      unpadded     = sum_in[head] + pads;
+      pad          = single[head] && row_end[head] ? 2'(-(phase + unpadded[1:0])) : 2'd0;
+      sum[head]    = unpadded + {4'b0, pad};
+      refuse[head] = single[head] && unpadded <= 6'd16 && sum[head] > 6'd16;
+      pads         = pads + {4'b0, pad};
+    end
+  end
+
+endmodule
+
+// The first head may also join a pad piece, whose banks it need not
+// follow
+module lane_align_join (
+  input  logic joined_in,
+  input  logic join_in,
+  input  logic pad_only,
+  input  logic refuse,
+  output logic joined
+);
+
+  assign joined = (joined_in || (pad_only && join_in)) && !refuse;
+
+endmodule
+
+module lane_align_refuse (
+  input  logic joined_in,
+  input  logic refuse,
+  output logic joined
+);
+
+  assign joined = joined_in && !refuse;
+
+endmodule
diff -ruN a/lane_arg_decoder.sv b/lane_arg_decoder.sv
--- a/lane_arg_decoder.sv
+++ b/lane_arg_decoder.sv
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
--- a/lane_bank_scheduler.sv
+++ b/lane_bank_scheduler.sv
@@ -18,6 +18,7 @@
   input  logic [3:0][14:0]      head_length,
   input  logic [3:0]            head_single,
   input  logic [3:0]            head_outside,
+  input  logic [3:0]            head_row_end,
   output logic [2:0]            pop_count,
 
   // Data word credits
@@ -67,6 +68,8 @@
   logic [4:0]  span_bytes;
   logic [4:0]  span_reach;
   logic [1:0]  span_words;
+  logic        span_row_end;
+  logic        pad_only;
 
   assign span_reach = {2'b0, span_low} + span_bytes;
   assign span_words = span_reach > 5'd16 ? 2'd3 : (span_reach > 5'd8 ? 2'd2 : 2'd1);
@@ -93,6 +96,8 @@
   logic [JOINS:0][3:0]   before_end;
   logic [JOINS-1:0]      room;
   logic [JOINS-1:0]      fits;
+  logic [JOINS-1:0]      refuse;
+  logic [JOINS-1:0]      joined_base;
   logic [JOINS-1:0]      joined;
   logic [JOINS-1:0]      whole;
   logic [JOINS-1:0]      part;
@@ -103,13 +108,46 @@
   logic                  join_base;
   logic [2:0]            base_bank;
 
+  // Row pads
+  // The phase is the column's byte count modulo 4 before the chunk. The
+  // last piece of a span that ends its row takes the row's pad as bytes
+  // of the chunk, which read nothing. Where the pad passes 16 bytes, the
+  // chunk is filled and the rest follows as a piece of its own, which
+  // reads nothing either. The span's reach keeps its real bytes.
+  logic [1:0]       phase;
+  logic [1:0]       span_pad;
+  logic [4:0]       span_fill;
+  logic [1:0]       span_rest;
+  logic             spill;
+  logic [JOINS-1:0][5:0] head_sum;
+  logic [JOINS-1:0][5:0] head_padded;
+  logic                  join_first;
+
+  lane_align_pad u_span_pad (
+    .phase   (phase),
+    .ahead   (2'd0),
+    .bytes   (span_bytes[1:0]),
+    .row_end (span_last && span_row_end),
+    .pad     (span_pad)
+  );
+
+  lane_align_fill u_span_fill (
+    .bytes (span_bytes),
+    .pad   (span_pad),
+    .valid (span_valid),
+    .fill  (span_fill),
+    .spill (spill),
+    .rest  (span_rest)
+  );
+
   // With no span in hand the chunk starts at the first head, as a piece
-  // of no bytes in its bank.
+  // of no bytes in its bank. A span that spills has 16 bytes before the
+  // first head, so no head joins it.
   assign join_base = credit_one && (!span_valid || span_last);
   assign base_bank = span_valid ? span_bank : head_bank[0];
 
   always_comb begin
-    before_bytes[0] = span_valid ? {1'b0, span_bytes} : 6'd0;
+    before_bytes[0] = span_valid ? {1'b0, span_fill} : 6'd0;
     before_end[0]   = span_valid ? {2'b0, span_words} : 4'd0;
     for (int head = 0; head < JOINS; head++) begin
       logic [3:0] left_banks;
@@ -130,21 +168,55 @@
       end
       reach_short[head] = reach[head] < space[head];
       take[head]        = reach_short[head] ? reach[head] : space[head];
+      head_sum[head]    = (head == 0 ? before_bytes[0] : head_sum[head - 1]) + {1'b0, head_bytes[head]};
+      before_bytes[head + 1] = head_padded[head];
       fits[head]        = head_single[head]
-                       && before_bytes[head] + {1'b0, head_bytes[head]} <= 6'd16
+                       && before_bytes[head + 1] <= 6'd16
                        && {1'b0, distance[head]} + {2'b0, head_words[head]} <= 4'(BANKS);
-      before_bytes[head + 1] = before_bytes[head] + {1'b0, head_bytes[head]};
       before_end[head + 1]   = {1'b0, distance[head]} + {2'b0, head_words[head]};
     end
     for (int head = 0; head < JOINS; head++) begin
       logic chain;
-      chain        = head == 0 ? join_base : whole[head - 1];
-      joined[head] = chain && candidate[head] && room[head] && before_bytes[head] < 6'd16;
-      whole[head]  = joined[head] && fits[head];
-      part[head]   = joined[head] && !fits[head];
+      chain             = head == 0 ? join_base : whole[head - 1];
+      joined_base[head] = chain && candidate[head] && room[head] && before_bytes[head] < 6'd16;
+      whole[head]       = joined[head] && fits[head];
+      part[head]        = joined[head] && !fits[head];
     end
   end
 
+  // Each head that ends its row takes its pad when joined whole. A head
+  // whose bytes fit and whose pad does not is not joined: it goes on as
+  // the next span, which takes the pad. A pad piece reads nothing, so
+  // the first head may lie in any bank behind it.
+  assign join_first = join_base && candidate[0] && before_bytes[0] < 6'd16;
+
+  lane_align_head_pads #(
+    .HEADS   (JOINS)
+  ) u_head_pads (
+    .sum_in  (head_sum),
+    .phase   (phase),
+    .single  (head_single[JOINS-1:0]),
+    .row_end (head_row_end[JOINS-1:0]),
+    .sum     (head_padded),
+    .refuse  (refuse)
+  );
+
+  lane_align_join u_join_first (
+    .joined_in (joined_base[0]),
+    .join_in   (join_first),
+    .pad_only  (pad_only),
+    .refuse    (refuse[0]),
+    .joined    (joined[0])
+  );
+
+  for (genvar head = 1; head < JOINS; head++) begin : g_join
+    lane_align_refuse u_refuse (
+      .joined_in (joined_base[head]),
+      .refuse    (refuse[head]),
+      .joined    (joined[head])
+    );
+  end
+
   // The head that follows the chunk: the first head not joined whole. It
   // either gives the chunk its first bytes or loads as the next span.
   logic [JOINS:0] follow;
@@ -220,9 +292,18 @@
   logic           load_next;
   logic           load_part;
   logic           step;
+  logic           pad_step;
   logic           clear;
+  logic           ends_base;
+
+  assign ends_base = issue_data && (!span_valid || span_last);
+
+  lane_align_end u_end (
+    .ends_in (ends_base),
+    .spill   (spill),
+    .ends    (ends)
+  );
 
-  assign ends = issue_data && (!span_valid || span_last);
   assign skip = !span_valid && head_valid[0] && head_outside[0];
 
   always_comb begin
@@ -243,6 +324,7 @@
   assign load_part = issue_data && any_part;
   assign load_next = next_span && ((ends && !any_part) || issue_marker);
   assign step      = issue_data && span_valid && !span_last;
+  assign pad_step  = issue_data && spill;
   assign clear     = ends && !load_next && !load_part;
 
   // Entries taken: those joined whole, the marker or the span outside
@@ -280,6 +362,7 @@
   logic [4:0]  follow_reach;
   logic        follow_short;
   logic [2:0]  follow_distance;
+  logic        follow_row_end;
 
   always_comb begin
     follow_bank     = '0;
@@ -291,6 +374,7 @@
     follow_reach    = '0;
     follow_short    = '0;
     follow_distance = '0;
+    follow_row_end  = '0;
     for (int item = 0; item <= JOINS; item++) begin
       if (next_select[item]) begin
         follow_bank   = follow_bank | head_bank[item];
@@ -298,6 +382,7 @@
         follow_low    = follow_low | head_low[item];
         follow_length = follow_length | head_length[item];
         follow_single = follow_single | head_single[item];
+        follow_row_end = follow_row_end | head_row_end[item];
         if (item < JOINS) begin
           follow_space    = follow_space | space[item];
           follow_reach    = follow_reach | reach[item];
@@ -341,22 +426,73 @@
 
   always_ff @(posedge clk) begin
     if (load_next) begin
-      span_bank  <= follow_bank;
-      span_row   <= follow_row;
-      span_low   <= follow_low;
-      span_left  <= follow_length;
-      span_last  <= follow_single;
-      span_bytes <= follow_single ? follow_length[4:0] : 5'd16;
+      span_bank    <= follow_bank;
+      span_row     <= follow_row;
+      span_low     <= follow_low;
+      span_left    <= follow_length;
+      span_last    <= follow_single;
+      span_row_end <= follow_row_end;
+    end else if (pad_step) begin
+      span_row_end <= 1'b0;
     end else if (load_part || step) begin
       span_bank  <= next_bank;
       span_row   <= next_row;
       span_low   <= next_low;
       span_left  <= next_left;
       span_last  <= next_left <= 15'd16;
-      span_bytes <= next_left <= 15'd16 ? next_left[4:0] : 5'd16;
+      if (load_part) begin
+        span_row_end <= follow_row_end;
+      end
+    end
+  end
+
+  // A piece that spills leaves the rest of its pad as the span's bytes.
+  // The other loads never coincide with it.
+  logic [4:0] span_bytes_next;
+  logic [4:0] span_bytes_load;
+
+  always_comb begin
+    span_bytes_next = span_bytes;
+    if (load_next) begin
+      span_bytes_next = follow_single ? follow_length[4:0] : 5'd16;
+    end else if (load_part || step) begin
+      span_bytes_next = next_left <= 15'd16 ? next_left[4:0] : 5'd16;
     end
   end
 
+  lane_align_bytes_load u_bytes_load (
+    .bytes_next (span_bytes_next),
+    .pad_step   (pad_step),
+    .rest       (span_rest),
+    .bytes      (span_bytes_load)
+  );
+
+  always_ff @(posedge clk) begin
+    span_bytes <= span_bytes_load;
+  end
+
+  // Phase and pad piece
+  // The phase moves by each data chunk's bytes and a column-end marker
+  // clears it. A piece left by a spill holds pad bytes only.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phase    <= 2'd0;
+      pad_only <= 1'b0;
+    end else begin
+      if (issue_marker) begin
+        phase <= 2'd0;
+      end else if (issue_data) begin
+        phase <= phase + issue_bytes[1:0];
+      end
+      if (pad_step) begin
+        pad_only <= 1'b1;
+      end else if (load_next || load_part || step) begin
+        pad_only <= 1'b0;
+      end
+    end
+  end
+
+
   // Output position and credits
   // Both outcomes of the reserve are formed from the returned credit,
   // and the reserve, late in the cycle, only chooses.
@@ -399,7 +535,7 @@
       piece_use   <= '0;
     end else begin
       chunk_valid  <= issue || hold;
-      piece_use[0] <= issue_data && span_valid;
+      piece_use[0] <= issue_data && span_valid && !pad_only;
       for (int head = 0; head < JOINS; head++) begin
         piece_use[head + 1] <= issue_data && joined[head];
       end
diff -ruN a/lane_config.sv b/lane_config.sv
--- a/lane_config.sv
+++ b/lane_config.sv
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
--- a/lane_files.f
+++ b/lane_files.f
@@ -1,5 +1,6 @@
 rtl/sce_clock_gate.sv
 rtl/sce_bank_ram.sv
+rtl/lane_align.sv
 rtl/lane_config.sv
 rtl/lane_ingress.sv
 rtl/lane_desc_queue.sv
diff -ruN a/lane_prefix_sum.sv b/lane_prefix_sum.sv
--- a/lane_prefix_sum.sv
+++ b/lane_prefix_sum.sv
@@ -7,6 +7,9 @@
 
   input  logic [31:0] column_base,
 
+  // ALIGN_ROWS
+  input  logic        align_rows,
+
   // Row pair
   // verilator lint_off UNUSEDSIGNAL
   input  logic        pair_valid,
@@ -59,7 +62,41 @@
 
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
@@ -79,7 +116,7 @@
       offsets_column_end <= pair_column_end;
       offsets_error      <= pair_error;
       if (pair_valid) begin
-        offsets_a <= running + 32'(pair_length_a);
+        offsets_a <= offset_a;
         offsets_b <= running_sum;
         if (pair_column_end) begin
           running <= column_base;
diff -ruN a/lane_span_queue.sv b/lane_span_queue.sv
--- a/lane_span_queue.sv
+++ b/lane_span_queue.sv
@@ -8,6 +8,9 @@
   input  logic              rst_n,
   input  logic              scan_en,
 
+  // ALIGN_ROWS
+  input  logic              align_rows,
+
   // Queued beat, or the beat entering the empty queue
   input  logic              queue_valid,
   input  logic              queue_bypass,
@@ -29,6 +32,7 @@
   output logic [3:0][14:0]  head_length,
   output logic [3:0]        head_single,
   output logic [3:0]        head_outside,
+  output logic [3:0]        head_row_end,
   input  logic [2:0]        pop_count,
 
   output logic              busy
@@ -50,7 +54,8 @@
   localparam int F_LENGTH    = 15;
   localparam int F_SINGLE    = 30;
   localparam int F_OUTSIDE   = 31;
-  localparam int ENTRY_WIDTH = 32;
+  localparam int F_ROW_END   = 32;
+  localparam int ENTRY_WIDTH = 33;
 
   // Counts to five as flags: flag n is set when n or more are set among
   // the slots joined
@@ -214,6 +219,19 @@
   // by a constant.
   logic [ITEMS-1:0][ENTRY_WIDTH-1:0] item_entry;
 
+  // Row ends
+  // While ALIGN_ROWS is 0 no pick ends a row, so the scheduler adds no
+  // pad.
+  logic [ITEMS-1:0] pick_end;
+
+  lane_align_row_end u_row_end (
+    .pick_one       (pick_one),
+    .walk_remaining (walk_remaining),
+    .walk_outside   (walk_outside),
+    .align_rows     (align_rows),
+    .pick_end       (pick_end)
+  );
+
   always_comb begin
     for (int item = 0; item < ITEMS; item++) begin
       logic [13:0] address;
@@ -234,6 +252,7 @@
       item_entry[item][F_LENGTH +: 15] = length;
       item_entry[item][F_SINGLE]       = length <= 15'd16;
       item_entry[item][F_OUTSIDE]      = |(pick_one[item] & walk_outside);
+      item_entry[item][F_ROW_END]      = pick_end[item];
     end
   end
 
@@ -326,6 +345,7 @@
       head_length[item]  = head[F_LENGTH +: 15];
       head_single[item]  = head[F_SINGLE];
       head_outside[item] = head[F_OUTSIDE];
+      head_row_end[item] = head[F_ROW_END];
     end
   end
 
diff -ruN a/reference/lane_prefix_sum.sv b/reference/lane_prefix_sum.sv
--- a/reference/lane_prefix_sum.sv
+++ b/reference/lane_prefix_sum.sv
@@ -7,6 +7,9 @@
 
   input  logic [31:0] column_base,
 
+  // ALIGN_ROWS
+  input  logic        align_rows,
+
   // Row pair
   // verilator lint_off UNUSEDSIGNAL
   input  logic        pair_valid,
@@ -38,6 +41,14 @@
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
   assign advance = egress_state == 2'b00 || (egress_state == 2'b01 && egress_take);
 
@@ -60,12 +71,12 @@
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
--- a/sce_lane.sv
+++ b/sce_lane.sv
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
@@ -202,6 +204,7 @@
     .clk              (clk_core),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
+    .align_rows       (align_rows),
     .beat_data        (beat_data),
     .beat_mask        (beat_mask),
     .beat_used        (beat_used),
@@ -232,6 +235,7 @@
     .clk                (clk_core),
     .rst_n              (rst_n),
     .column_base        (column_base),
+    .align_rows         (align_rows),
     .pair_valid         (pair_valid),
     .pair_count         (pair_count),
     .pair_length_a      (pair_length_a),
@@ -263,6 +267,7 @@
   logic [3:0][14:0]       head_length;
   logic [3:0]             head_single;
   logic [3:0]             head_outside;
+  logic [3:0]             head_row_end;
   logic [2:0]             pop_count;
   logic                   span_busy;
 
@@ -317,6 +322,7 @@
     .clk                (clk_core),
     .rst_n              (rst_n),
     .scan_en            (scan_en),
+    .align_rows         (align_rows),
     .queue_valid        (queue_valid),
     .queue_bypass       (queue_bypass),
     .beat_outside       (beat_outside),
@@ -335,6 +341,7 @@
     .head_length        (head_length),
     .head_single        (head_single),
     .head_outside       (head_outside),
+    .head_row_end       (head_row_end),
     .pop_count          (pop_count),
     .busy               (span_busy)
   );
@@ -354,6 +361,7 @@
     .head_length        (head_length),
     .head_single        (head_single),
     .head_outside       (head_outside),
+    .head_row_end       (head_row_end),
     .pop_count          (pop_count),
     .credit_return      (credit_return),
     .read_valid         (read_valid),
