diff -ruN a/lane_arg_decoder.sv t4/lane_arg_decoder.sv
--- a/lane_arg_decoder.sv	2026-12-21 16:47:31.630507191 +0000
+++ t4/lane_arg_decoder.sv	2026-12-21 17:04:21.346931372 +0000
@@ -8,6 +8,9 @@
   input  logic             rst_n,
   input  logic             scan_en,
 
+  // ALIGN_ROWS
+  input  logic             align_rows,
+
   // Span check on the beat entering the queue
   input  logic [511:0]     beat_data,
   input  logic [3:0]       beat_mask,
@@ -159,10 +162,19 @@
     end
   end
 
+  // Aligned rows
+  // The rounding follows the base sum as a plain incrementer of bits 17:2,
+  // so that the four-operand sum stays as it is.
+  function automatic logic [17:0] round_up(input logic [17:0] length, input logic enable);
+    logic carry;
+    carry = enable && length[1:0] != 2'd0;
+    return {length[17:2] + 16'(carry), enable ? 2'd0 : length[1:0]};
+  endfunction
+
   always_ff @(posedge stage_clock) begin
     length_count      <= count;
-    length_row_a      <= length_a;
-    length_row_b      <= length_b;
+    length_row_a      <= round_up(length_a, align_rows);
+    length_row_b      <= round_up(length_b, align_rows);
     length_column_end <= column_end;
     length_error      <= error;
   end
diff -ruN a/lane_bank_scheduler.sv t4/lane_bank_scheduler.sv
--- a/lane_bank_scheduler.sv	2026-12-21 16:47:31.630723913 +0000
+++ t4/lane_bank_scheduler.sv	2026-12-21 17:04:21.552292015 +0000
@@ -26,6 +26,7 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic [1:0][4:0]       head_first_bytes,
   input  logic [1:0]            head_first_trail,
+  input  logic [1:0][1:0]       head_pad,
   output logic [1:0]            pop_count,
 
   // Span handed over while idle
@@ -40,6 +41,7 @@
   input  logic                  direct_single,
   input  logic [4:0]            direct_first_bytes,
   input  logic                  direct_first_trail,
+  input  logic [1:0]            direct_pad,
   output logic                  direct_take,
 
   // Data word credits
@@ -74,7 +76,10 @@
   // Current span
   // The span in progress is read in 16-byte windows from its first word.
   // A window holds a lead and a trail word, which always sit in two
-  // different banks. The lead word is always read.
+  // different banks. The lead word is always read, except in a window of
+  // pad alone.
+  // A span that ends a row (ALIGN_ROWS) is followed by its pad bytes,
+  // which the window fields count and which are never read.
   logic       span_valid;
   logic [2:0] span_lead_bank;
   logic [7:0] span_lead_row;
@@ -86,6 +91,7 @@
   logic       span_last;
   logic [4:0] span_bytes;
   logic       span_trail;
+  logic [1:0] span_pad;
 
   logic [3:0] position;
   logic [3:0] credit;
@@ -250,6 +256,7 @@
       span_last       <= direct_single;
       span_bytes      <= direct_first_bytes;
       span_trail      <= direct_first_trail;
+      span_pad        <= direct_pad;
     end else if (load_first || load_after) begin
       int item;
       item = load_after ? 1 : 0;
@@ -263,6 +270,7 @@
       span_last       <= head_single[item];
       span_bytes      <= head_first_bytes[item];
       span_trail      <= head_first_trail[item];
+      span_pad        <= head_pad[item];
     end else if (load_second || load_shift || step) begin
       span_lead_bank  <= next_lead_bank;
       span_lead_row   <= next_lead_row;
@@ -274,6 +282,9 @@
       span_last       <= next_last;
       span_bytes      <= next_last ? {1'b0, next_end_low} + 5'd1 : 5'd16;
       span_trail      <= !next_last || next_end_low[3];
+      if (load_second || load_shift) begin
+        span_pad      <= head_pad[0];
+      end
     end
   end
 
@@ -298,6 +309,24 @@
     end
   end
 
+  // Window of the last byte read
+  // A pad past the end of the span's last window of bytes gives a last
+  // window of pad alone, which reads nothing, and the window before it
+  // reads up to the last byte.
+  logic       span_over_end;
+  logic       span_read_here;
+  logic       span_void;
+  logic [3:0] span_read_end;
+  logic       head_over_end;
+  logic       head_read_here;
+  logic [3:0] head_read_end;
+
+  assign {span_over_end, span_read_end} = {1'b0, span_end_low} - {3'b000, span_pad};
+  assign {head_over_end, head_read_end} = {1'b0, head_end_low[0]} - {3'b000, head_pad[0]};
+  assign span_read_here = span_last || (span_over_end && span_left == 10'd1);
+  assign span_void      = span_last && span_over_end;
+  assign head_read_here = head_single[0] || (head_over_end && head_two[0]);
+
   // Chunk register
   logic       chunk_first;
   logic       chunk_second;
@@ -323,7 +352,7 @@
       chunk_second <= 1'b0;
     end else begin
       chunk_valid  <= issue;
-      chunk_first  <= issue_data;
+      chunk_first  <= issue_data && !span_void;
       chunk_second <= issue_data && (join_whole || join_lead);
     end
   end
@@ -345,13 +374,13 @@
     first_trail_bank      <= span_trail_bank;
     first_trail_row       <= span_trail_row;
     first_low             <= span_low;
-    first_high            <= span_last ? span_end_low : 4'd15;
+    first_high            <= span_read_here ? span_read_end : 4'd15;
     second_lead_bank      <= head_lead_bank[0];
     second_lead_row       <= head_lead_row[0];
     second_trail_bank     <= head_trail_bank[0];
     second_trail_row      <= head_trail_row[0];
     second_low            <= head_low[0];
-    second_high           <= join_lead ? 4'd7 : (head_single[0] ? head_end_low[0] : 4'd15);
+    second_high           <= join_lead ? 4'd7 : (head_read_here ? head_read_end : 4'd15);
   end
 
   // Word reads of the chunk
diff -ruN a/lane_config.sv t4/lane_config.sv
--- a/lane_config.sv	2026-12-21 16:47:31.630830719 +0000
+++ t4/lane_config.sv	2026-12-21 17:04:21.345819152 +0000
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
 
@@ -53,4 +53,15 @@
     end
   end
 
+  // CONTROL
+  // Bit 0 is ALIGN_ROWS, bits 31:1 are reserved and ignored. A plain flop
+  // on the lane clock.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      align_rows <= 1'b0;
+    end else if (write_valid && write_address == 4'h1) begin
+      align_rows <= write_data[0];
+    end
+  end
+
 endmodule
diff -ruN a/lane_span_queue.sv t4/lane_span_queue.sv
--- a/lane_span_queue.sv	2026-12-21 16:47:31.631246235 +0000
+++ t4/lane_span_queue.sv	2026-12-21 17:04:21.345898695 +0000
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
+  output logic [1:0][1:0]   head_pad,
   input  logic [1:0]        pop_count,
 
   // Span handed straight to the scheduler
@@ -49,6 +53,7 @@
   output logic              direct_single,
   output logic [4:0]        direct_first_bytes,
   output logic              direct_first_trail,
+  output logic [1:0]        direct_pad,
   input  logic              direct_take,
 
   output logic              busy
@@ -70,7 +75,8 @@
   localparam int F_FIRST_BYTES = 42;
   localparam int F_LEAD_BYTES  = 47;
   localparam int F_FIRST_TRAIL = 51;
-  localparam int ENTRY_WIDTH   = 52;
+  localparam int F_PAD         = 52;
+  localparam int ENTRY_WIDTH   = 54;
 
   logic advance;
 
@@ -223,8 +229,32 @@
     end
   end
 
+  // Row ends
+  // A kept span ends its row when no kept span follows it in the row.
+  logic [15:0] kept;
+  logic [1:0]  pick_end;
+  logic [1:0]  select_end;
+
+  assign kept = span_keep & ~walk_outside;
+
+  always_comb begin
+    for (int item = 0; item < 2; item++) begin
+      logic [15:0] one;
+      logic [15:0] later;
+      one = item == 0 ? first_one : second_one;
+      for (int row = 0; row < 4; row++) begin
+        later[4*row] = 1'b0;
+        for (int slot = 1; slot < 4; slot++) begin
+          later[4*row + slot] = later[4*row + slot - 1] || one[4*row + slot - 1];
+        end
+      end
+      pick_end[item] = !(|(later & kept));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (advance) begin
+      select_end     <= pick_end;
       select_marker  <= item_marker;
       select_outside <= pick_outside;
       select_address <= pick_address;
@@ -241,6 +271,7 @@
   logic [1:0]       place_outside;
   logic [1:0][13:0] place_address;
   logic [1:0][14:0] place_length;
+  logic [1:0]       place_end;
   logic [1:0][2:0]  place_lead_bank;
   logic [1:0][7:0]  place_lead_row;
   logic [1:0][2:0]  place_trail_bank;
@@ -269,6 +300,7 @@
     assign place_outside    = select_outside;
     assign place_address    = select_address;
     assign place_length     = select_length;
+    assign place_end        = select_end;
     assign place_lead_bank  = divide_lead_bank;
     assign place_lead_row   = divide_lead_row;
     assign place_trail_bank = divide_trail_bank;
@@ -288,6 +320,7 @@
         place_outside    <= select_outside;
         place_address    <= select_address;
         place_length     <= select_length;
+        place_end        <= select_end;
         place_lead_bank  <= divide_lead_bank;
         place_lead_row   <= divide_lead_row;
         place_trail_bank <= divide_trail_bank;
@@ -296,11 +329,46 @@
     end
   end
 
+  // Row pads
+  // The phase is the length modulo 4 of the row in progress, over the
+  // kept spans placed so far. With ALIGN_ROWS the span that ends a row
+  // takes the pad that brings the row to a multiple of 4.
+  logic [1:0]      phase;
+  logic [1:0]      phase_next;
+  logic [1:0][1:0] place_pad;
+
+  always_comb begin
+    logic [1:0] running;
+    running = phase;
+    for (int item = 0; item < 2; item++) begin
+      logic [1:0] sum;
+      logic       counted;
+      counted = place_valid[item] && !place_outside[item];
+      sum     = running + place_length[item][1:0];
+      place_pad[item] = {2{align_rows && counted && place_end[item]}} & 2'(-sum);
+      if (counted) begin
+        running = place_end[item] ? 2'd0 : sum;
+      end
+    end
+    phase_next = running;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phase <= 2'd0;
+    end else if (advance) begin
+      phase <= phase_next;
+    end
+  end
+
   // Entries
   logic [1:0][ENTRY_WIDTH-1:0] item_entry;
 
   // The first window's fields come from short compares on the length,
   // beside the full sum for the later windows.
+  // A span's pad follows its last byte and counts in its end and window
+  // fields. A pad that passes the end of the last window adds a window of
+  // pad alone. The trail flag stays that of the bytes read.
   always_comb begin
     for (int item = 0; item < 2; item++) begin
       logic [2:0]  low;
@@ -309,24 +377,30 @@
       logic [9:0]  windows;
       logic [5:0]  short_end;
       logic        single;
+      logic [13:0] padded_last;
+      logic        spill;
       low       = place_address[item][2:0];
       last      = 14'({12'd0, low} + place_length[item] - 15'd1);
       end_low   = last[3:0];
       windows   = last[13:4];
       short_end = {1'b0, place_length[item][4:0]} + {3'd0, low};
       single    = place_length[item][14:5] == 10'd0 && short_end <= 6'd16;
+      padded_last = last + {12'd0, place_pad[item]};
+      spill       = padded_last[4] != last[4];
       item_entry[item] = '0;
       item_entry[item][F_MARKER]           = place_marker[item];
       item_entry[item][F_LOW +: 3]         = low;
-      item_entry[item][F_END_LOW +: 4]     = end_low;
-      item_entry[item][F_WINDOWS +: 10]    = windows;
+      item_entry[item][F_END_LOW +: 4]     = padded_last[3:0];
+      item_entry[item][F_WINDOWS +: 10]    = padded_last[13:4];
       item_entry[item][F_LEAD_BANK +: 3]   = place_lead_bank[item];
       item_entry[item][F_LEAD_ROW +: 8]    = place_lead_row[item];
       item_entry[item][F_TRAIL_BANK +: 3]  = place_trail_bank[item];
       item_entry[item][F_TRAIL_ROW +: 8]   = place_trail_row[item];
-      item_entry[item][F_SINGLE]           = single;
-      item_entry[item][F_TWO]              = windows == 10'd1;
-      item_entry[item][F_FIRST_BYTES +: 5] = single ? place_length[item][4:0] : 5'(5'd16 - {2'b0, low});
+      item_entry[item][F_SINGLE]           = single && !spill;
+      item_entry[item][F_TWO]              = spill ? single : windows == 10'd1;
+      item_entry[item][F_FIRST_BYTES +: 5] = single && !spill ? place_length[item][4:0] + {3'b0, place_pad[item]}
+                                                              : 5'(5'd16 - {2'b0, low});
+      item_entry[item][F_PAD +: 2]         = place_pad[item];
       item_entry[item][F_LEAD_BYTES +: 4]  = 4'(4'd8 - {1'b0, low});
       item_entry[item][F_FIRST_TRAIL]      = !single || short_end > 6'd8;
     end
@@ -403,6 +477,7 @@
   assign direct_single      = item_entry[0][F_SINGLE];
   assign direct_first_bytes = item_entry[0][F_FIRST_BYTES +: 5];
   assign direct_first_trail = item_entry[0][F_FIRST_TRAIL];
+  assign direct_pad         = item_entry[0][F_PAD +: 2];
 
   // Head entries
   // The read pointer is one-hot, so the head is a plain AND-OR of the
@@ -428,6 +503,7 @@
       head_two[item]         = head[F_TWO];
       head_first_bytes[item] = head[F_FIRST_BYTES +: 5];
       head_lead_bytes[item]  = head[F_LEAD_BYTES +: 4];
+      head_pad[item]         = head[F_PAD +: 2];
       head_first_trail[item] = head[F_FIRST_TRAIL];
     end
   end
diff -ruN a/sce_lane.sv t4/sce_lane.sv
--- a/sce_lane.sv	2026-12-21 16:47:31.631689635 +0000
+++ t4/sce_lane.sv	2026-12-21 17:04:21.346233996 +0000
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
@@ -191,6 +193,7 @@
     .clk              (clk_core),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
+    .align_rows       (align_rows),
     .beat_data        (beat_data),
     .beat_mask        (beat_mask),
     .beat_used        (beat_used),
@@ -257,6 +260,7 @@
   logic [1:0][4:0]        head_first_bytes;
   logic [1:0][3:0]        head_lead_bytes;
   logic [1:0]             head_first_trail;
+  logic [1:0][1:0]        head_pad;
   logic                   direct_valid;
   logic [2:0]             direct_low;
   logic [3:0]             direct_end_low;
@@ -268,6 +272,7 @@
   logic                   direct_single;
   logic [4:0]             direct_first_bytes;
   logic                   direct_first_trail;
+  logic [1:0]             direct_pad;
   logic                   direct_take;
   logic [1:0]             pop_count;
   logic                   span_busy;
@@ -322,6 +327,7 @@
     .clk                (clk_core),
     .rst_n              (rst_n),
     .scan_en            (scan_en),
+    .align_rows         (align_rows),
     .queue_valid        (queue_valid),
     .queue_bypass       (queue_bypass),
     .beat_outside       (beat_outside),
@@ -346,6 +352,7 @@
     .head_first_bytes   (head_first_bytes),
     .head_lead_bytes    (head_lead_bytes),
     .head_first_trail   (head_first_trail),
+    .head_pad           (head_pad),
     .pop_count          (pop_count),
     .direct_valid       (direct_valid),
     .direct_low         (direct_low),
@@ -358,6 +365,7 @@
     .direct_single      (direct_single),
     .direct_first_bytes (direct_first_bytes),
     .direct_first_trail (direct_first_trail),
+    .direct_pad         (direct_pad),
     .direct_take        (direct_take),
     .busy               (span_busy)
   );
@@ -383,6 +391,7 @@
     .head_first_bytes   (head_first_bytes),
     .head_lead_bytes    (head_lead_bytes),
     .head_first_trail   (head_first_trail),
+    .head_pad           (head_pad),
     .pop_count          (pop_count),
     .direct_valid       (direct_valid),
     .direct_low         (direct_low),
@@ -395,6 +404,7 @@
     .direct_single      (direct_single),
     .direct_first_bytes (direct_first_bytes),
     .direct_first_trail (direct_first_trail),
+    .direct_pad         (direct_pad),
     .direct_take        (direct_take),
     .credit_return      (credit_return),
     .read_valid         (read_valid),
