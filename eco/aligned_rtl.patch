diff -ruN a/lane_arg_decoder.sv b/lane_arg_decoder.sv
--- a/lane_arg_decoder.sv
+++ b/lane_arg_decoder.sv
@@ -8,6 +8,9 @@
   input  logic             rst_n,
   input  logic             scan_en,
 
+  // ALIGN_ROWS: row lengths rounded up to a multiple of 4
+  input  logic             align_rows,
+
   // Span check on the beat entering the queue
   input  logic [511:0]     beat_data,
   input  logic [3:0]       beat_mask,
@@ -109,9 +112,13 @@
 
   // Pair 1 is only ever taken after pair 0, so the row select comes from
   // the taken flag and stays off the path from advance. Each row is one
-  // four-operand sum of its kept lengths.
+  // four-operand sum of its kept lengths. With ALIGN_ROWS the row's pad,
+  // the complement modulo 4 of the low two bits of that sum, joins the
+  // sum as a fifth, two-bit operand, so the length stage keeps its place.
   logic [3:0][17:0] term_a;
   logic [3:0][17:0] term_b;
+  logic [1:0]       pad_a;
+  logic [1:0]       pad_b;
 
   always_comb begin
     int row_a;
@@ -120,8 +127,10 @@
       term_a[slot] = {18{span_keep[4*row_a + slot]}} & 18'(span_length[4*row_a + slot]);
       term_b[slot] = {18{span_keep[4*row_a + 4 + slot]}} & 18'(span_length[4*row_a + 4 + slot]);
     end
-    length_a = term_a[0] + term_a[1] + term_a[2] + term_a[3];
-    length_b = term_b[0] + term_b[1] + term_b[2] + term_b[3];
+    pad_a    = align_rows ? 2'(-(term_a[0][1:0] + term_a[1][1:0] + term_a[2][1:0] + term_a[3][1:0])) : 2'd0;
+    pad_b    = align_rows ? 2'(-(term_b[0][1:0] + term_b[1][1:0] + term_b[2][1:0] + term_b[3][1:0])) : 2'd0;
+    length_a = term_a[0] + term_a[1] + term_a[2] + term_a[3] + 18'(pad_a);
+    length_b = term_b[0] + term_b[1] + term_b[2] + term_b[3] + 18'(pad_b);
     if (row_mask[row_a + 1]) begin
       count = 2'd2;
     end else if (row_mask[row_a]) begin
diff -ruN a/lane_bank_scheduler.sv b/lane_bank_scheduler.sv
--- a/lane_bank_scheduler.sv
+++ b/lane_bank_scheduler.sv
@@ -14,7 +14,7 @@
   input  logic [1:0]            head_marker,
   input  logic [1:0][2:0]       head_low,
   input  logic [1:0][3:0]       head_end_low,
-  input  logic [1:0][9:0]       head_windows,
+  input  logic [1:0][10:0]      head_windows,
   input  logic [1:0][2:0]       head_lead_bank,
   input  logic [1:0][7:0]       head_lead_row,
   input  logic [1:0][2:0]       head_trail_bank,
@@ -26,13 +26,14 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic [1:0][4:0]       head_first_bytes,
   input  logic [1:0]            head_first_trail,
+  input  logic [1:0][1:0]       head_pad,
   output logic [1:0]            pop_count,
 
   // Span handed over while idle
   input  logic                  direct_valid,
   input  logic [2:0]            direct_low,
   input  logic [3:0]            direct_end_low,
-  input  logic [9:0]            direct_windows,
+  input  logic [10:0]           direct_windows,
   input  logic [2:0]            direct_lead_bank,
   input  logic [7:0]            direct_lead_row,
   input  logic [2:0]            direct_trail_bank,
@@ -40,6 +41,7 @@
   input  logic                  direct_single,
   input  logic [4:0]            direct_first_bytes,
   input  logic                  direct_first_trail,
+  input  logic [1:0]            direct_pad,
   output logic                  direct_take,
 
   // Data word credits
@@ -74,7 +76,9 @@
   // Current span
   // The span in progress is read in 16-byte windows from its first word.
   // A window holds a lead and a trail word, which always sit in two
-  // different banks. The lead word is always read.
+  // different banks. The lead word is always read, except in a window
+  // that holds only pad bytes (ALIGN_ROWS). The window fields count a
+  // span's pad bytes, and span_pad keeps their number.
   logic       span_valid;
   logic [2:0] span_lead_bank;
   logic [7:0] span_lead_row;
@@ -82,10 +86,11 @@
   logic [7:0] span_trail_row;
   logic [2:0] span_low;
   logic [3:0] span_end_low;
-  logic [9:0] span_left;
+  logic [10:0] span_left;
   logic       span_last;
   logic [4:0] span_bytes;
   logic       span_trail;
+  logic [1:0] span_pad;
 
   logic [3:0] position;
   logic [3:0] credit;
@@ -207,7 +212,7 @@
   // of the window before it
   logic [2:0] next_low;
   logic [3:0] next_end_low;
-  logic [9:0] next_left;
+  logic [10:0] next_left;
   logic       next_last;
   logic [2:0] next_lead_bank;
   logic [7:0] next_lead_row;
@@ -218,21 +223,21 @@
     next_low = 3'd0;
     if (load_second) begin
       next_end_low                      = head_end_low[0];
-      next_left                         = head_windows[0] - 10'd1;
+      next_left                         = head_windows[0] - 11'd1;
       next_last                         = head_two[0];
       {next_lead_row, next_lead_bank}   = step_two(head_lead_bank[0], head_lead_row[0]);
       {next_trail_row, next_trail_bank} = step_two(head_trail_bank[0], head_trail_row[0]);
     end else if (load_shift) begin
       next_end_low                      = {~head_end_low[0][3], head_end_low[0][2:0]};
-      next_left                         = head_end_low[0][3] ? head_windows[0] : head_windows[0] - 10'd1;
+      next_left                         = head_end_low[0][3] ? head_windows[0] : head_windows[0] - 11'd1;
       next_last                         = head_end_low[0][3] ? head_single[0] : head_two[0];
       next_lead_bank                    = head_trail_bank[0];
       next_lead_row                     = head_trail_row[0];
       {next_trail_row, next_trail_bank} = step_two(head_lead_bank[0], head_lead_row[0]);
     end else begin
       next_end_low                      = span_end_low;
-      next_left                         = span_left - 10'd1;
-      next_last                         = span_left == 10'd1;
+      next_left                         = span_left - 11'd1;
+      next_last                         = span_left == 11'd1;
       {next_lead_row, next_lead_bank}   = step_two(span_lead_bank, span_lead_row);
       {next_trail_row, next_trail_bank} = step_two(span_trail_bank, span_trail_row);
     end
@@ -250,6 +255,7 @@
       span_last       <= direct_single;
       span_bytes      <= direct_first_bytes;
       span_trail      <= direct_first_trail;
+      span_pad        <= direct_pad;
     end else if (load_first || load_after) begin
       int item;
       item = load_after ? 1 : 0;
@@ -263,6 +269,7 @@
       span_last       <= head_single[item];
       span_bytes      <= head_first_bytes[item];
       span_trail      <= head_first_trail[item];
+      span_pad        <= head_pad[item];
     end else if (load_second || load_shift || step) begin
       span_lead_bank  <= next_lead_bank;
       span_lead_row   <= next_lead_row;
@@ -274,6 +281,9 @@
       span_last       <= next_last;
       span_bytes      <= next_last ? {1'b0, next_end_low} + 5'd1 : 5'd16;
       span_trail      <= !next_last || next_end_low[3];
+      if (load_second || load_shift) begin
+        span_pad      <= head_pad[0];
+      end
     end
   end
 
@@ -298,6 +308,27 @@
     end
   end
 
+  // Bytes read by a piece
+  // A piece's pad bytes are counted in its bytes and never read, so their
+  // lanes reach the packer as zeros. The window that holds a span's last
+  // real byte reads up to it, and a window left with pad alone reads
+  // nothing. Without pad these are the window's last byte and no window.
+  logic       span_spill;
+  logic [3:0] span_read_end;
+  logic       span_read_here;
+  logic       span_void;
+  logic       head_spill;
+  logic       head_read_here;
+  logic [3:0] head_read_end;
+
+  assign span_spill     = span_end_low < {2'b00, span_pad};
+  assign span_read_end  = span_end_low - {2'b00, span_pad};
+  assign span_read_here = span_last ? !span_spill : span_spill && span_left == 11'd1;
+  assign span_void      = span_last && span_spill;
+  assign head_spill     = head_end_low[0] < {2'b00, head_pad[0]};
+  assign head_read_here = head_spill ? head_two[0] : head_single[0];
+  assign head_read_end  = head_end_low[0] - {2'b00, head_pad[0]};
+
   // Chunk register
   logic       chunk_first;
   logic       chunk_second;
@@ -323,7 +354,7 @@
       chunk_second <= 1'b0;
     end else begin
       chunk_valid  <= issue;
-      chunk_first  <= issue_data;
+      chunk_first  <= issue_data && !span_void;
       chunk_second <= issue_data && (join_whole || join_lead);
     end
   end
@@ -345,13 +376,13 @@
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
diff -ruN a/lane_span_queue.sv b/lane_span_queue.sv
--- a/lane_span_queue.sv
+++ b/lane_span_queue.sv
@@ -8,6 +8,9 @@
   input  logic              rst_n,
   input  logic              scan_en,
 
+  // ALIGN_ROWS: each row's pad rides with its last kept span
+  input  logic              align_rows,
+
   // Queued beat, or the beat entering the empty queue
   input  logic              queue_valid,
   input  logic              queue_bypass,
@@ -25,7 +28,7 @@
   output logic [1:0]        head_marker,
   output logic [1:0][2:0]   head_low,
   output logic [1:0][3:0]   head_end_low,
-  output logic [1:0][9:0]   head_windows,
+  output logic [1:0][10:0]  head_windows,
   output logic [1:0][2:0]   head_lead_bank,
   output logic [1:0][7:0]   head_lead_row,
   output logic [1:0][2:0]   head_trail_bank,
@@ -35,13 +38,14 @@
   output logic [1:0][4:0]   head_first_bytes,
   output logic [1:0][3:0]   head_lead_bytes,
   output logic [1:0]        head_first_trail,
+  output logic [1:0][1:0]   head_pad,
   input  logic [1:0]        pop_count,
 
   // Span handed straight to the scheduler
   output logic              direct_valid,
   output logic [2:0]        direct_low,
   output logic [3:0]        direct_end_low,
-  output logic [9:0]        direct_windows,
+  output logic [10:0]       direct_windows,
   output logic [2:0]        direct_lead_bank,
   output logic [7:0]        direct_lead_row,
   output logic [2:0]        direct_trail_bank,
@@ -49,6 +53,7 @@
   output logic              direct_single,
   output logic [4:0]        direct_first_bytes,
   output logic              direct_first_trail,
+  output logic [1:0]        direct_pad,
   input  logic              direct_take,
 
   output logic              busy
@@ -70,7 +75,11 @@
   localparam int F_FIRST_BYTES = 42;
   localparam int F_LEAD_BYTES  = 47;
   localparam int F_FIRST_TRAIL = 51;
-  localparam int ENTRY_WIDTH   = 52;
+  // Aligned rows: the window count's top bit and the span's pad follow
+  // the base fields, which keep their places.
+  localparam int F_WINDOWS_TOP = 52;
+  localparam int F_PAD         = 53;
+  localparam int ENTRY_WIDTH   = 55;
 
   logic advance;
 
@@ -196,6 +205,7 @@
   logic [1:0]       select_outside;
   logic [1:0][13:0] select_address;
   logic [1:0][14:0] select_length;
+  logic [1:0][1:0]  select_pad;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -212,6 +222,45 @@
   assign pick_outside[0] = |(first_one & walk_outside);
   assign pick_outside[1] = |(second_one & walk_outside);
 
+  // Row pads
+  // With ALIGN_ROWS a row's pad, which rounds its length up to a multiple
+  // of 4, rides with the row's last kept span. Spans outside the buffer
+  // are not kept, as in the decoder's row lengths.
+  logic [15:0]     row_kept;
+  logic [15:0]     row_last;
+  logic [3:0][1:0] row_pad;
+  logic [1:0][3:0] pick_row_end;
+  logic [1:0][1:0] pick_pad;
+
+  assign row_kept = span_keep & ~walk_outside;
+
+  always_comb begin
+    for (int row = 0; row < 4; row++) begin
+      logic [1:0] low_sum;
+      logic       later;
+      low_sum = 2'd0;
+      later   = 1'b0;
+      for (int slot = 3; slot >= 0; slot--) begin
+        low_sum = low_sum + ({2{row_kept[4*row + slot]}} & span_length[4*row + slot][1:0]);
+        row_last[4*row + slot] = row_kept[4*row + slot] && !later;
+        later = later || row_kept[4*row + slot];
+      end
+      row_pad[row] = {2{align_rows}} & 2'(-low_sum);
+    end
+  end
+
+  // The row's pad joins only at the last select, so the span check's
+  // late result reaches it through a short path.
+  always_comb begin
+    pick_pad = '0;
+    for (int row = 0; row < 4; row++) begin
+      pick_row_end[0][row] = |(first_one[4*row +: 4] & row_last[4*row +: 4]);
+      pick_row_end[1][row] = |(second_one[4*row +: 4] & row_last[4*row +: 4]);
+      pick_pad[0] = pick_pad[0] | ({2{pick_row_end[0][row]}} & row_pad[row]);
+      pick_pad[1] = pick_pad[1] | ({2{pick_row_end[1][row]}} & row_pad[row]);
+    end
+  end
+
   always_comb begin
     pick_address = '0;
     pick_length  = '0;
@@ -229,6 +278,7 @@
       select_outside <= pick_outside;
       select_address <= pick_address;
       select_length  <= pick_length;
+      select_pad     <= pick_pad;
     end
   end
 
@@ -241,6 +291,7 @@
   logic [1:0]       place_outside;
   logic [1:0][13:0] place_address;
   logic [1:0][14:0] place_length;
+  logic [1:0][1:0]  place_pad;
   logic [1:0][2:0]  place_lead_bank;
   logic [1:0][7:0]  place_lead_row;
   logic [1:0][2:0]  place_trail_bank;
@@ -269,6 +320,7 @@
     assign place_outside    = select_outside;
     assign place_address    = select_address;
     assign place_length     = select_length;
+    assign place_pad        = select_pad;
     assign place_lead_bank  = divide_lead_bank;
     assign place_lead_row   = divide_lead_row;
     assign place_trail_bank = divide_trail_bank;
@@ -288,6 +340,7 @@
         place_outside    <= select_outside;
         place_address    <= select_address;
         place_length     <= select_length;
+        place_pad        <= select_pad;
         place_lead_bank  <= divide_lead_bank;
         place_lead_row   <= divide_lead_row;
         place_trail_bank <= divide_trail_bank;
@@ -301,34 +354,45 @@
 
   // The first window's fields come from short compares on the length,
   // beside the full sum for the later windows.
+  // A span's pad bytes follow its last byte. The window fields count them,
+  // and may gain a window that holds pad alone. The trail flag of the
+  // first window stays that of the bytes read, and the scheduler reads no
+  // pad byte.
   always_comb begin
     for (int item = 0; item < 2; item++) begin
       logic [2:0]  low;
-      logic [13:0] last;
+      logic [14:0] last;
       logic [3:0]  end_low;
-      logic [9:0]  windows;
+      logic [10:0] windows;
       logic [5:0]  short_end;
+      logic [5:0]  padded_end;
       logic        single;
-      low       = place_address[item][2:0];
-      last      = 14'({12'd0, low} + place_length[item] - 15'd1);
-      end_low   = last[3:0];
-      windows   = last[13:4];
-      short_end = {1'b0, place_length[item][4:0]} + {3'd0, low};
-      single    = place_length[item][14:5] == 10'd0 && short_end <= 6'd16;
+      logic        padded_single;
+      low        = place_address[item][2:0];
+      last       = 15'({12'd0, low} + place_length[item] + {13'd0, place_pad[item]} - 15'd1);
+      end_low    = last[3:0];
+      windows    = last[14:4];
+      short_end  = {1'b0, place_length[item][4:0]} + {3'd0, low};
+      padded_end = short_end + {4'd0, place_pad[item]};
+      single        = place_length[item][14:5] == 10'd0 && short_end <= 6'd16;
+      padded_single = place_length[item][14:5] == 10'd0 && padded_end <= 6'd16;
       item_entry[item] = '0;
       item_entry[item][F_MARKER]           = place_marker[item];
       item_entry[item][F_LOW +: 3]         = low;
       item_entry[item][F_END_LOW +: 4]     = end_low;
-      item_entry[item][F_WINDOWS +: 10]    = windows;
+      item_entry[item][F_WINDOWS +: 10]    = windows[9:0];
+      item_entry[item][F_WINDOWS_TOP]      = windows[10];
       item_entry[item][F_LEAD_BANK +: 3]   = place_lead_bank[item];
       item_entry[item][F_LEAD_ROW +: 8]    = place_lead_row[item];
       item_entry[item][F_TRAIL_BANK +: 3]  = place_trail_bank[item];
       item_entry[item][F_TRAIL_ROW +: 8]   = place_trail_row[item];
-      item_entry[item][F_SINGLE]           = single;
-      item_entry[item][F_TWO]              = windows == 10'd1;
-      item_entry[item][F_FIRST_BYTES +: 5] = single ? place_length[item][4:0] : 5'(5'd16 - {2'b0, low});
+      item_entry[item][F_SINGLE]           = padded_single;
+      item_entry[item][F_TWO]              = windows == 11'd1;
+      item_entry[item][F_FIRST_BYTES +: 5] = padded_single ? 5'(padded_end - {3'd0, low})
+                                                           : 5'(5'd16 - {2'b0, low});
       item_entry[item][F_LEAD_BYTES +: 4]  = 4'(4'd8 - {1'b0, low});
       item_entry[item][F_FIRST_TRAIL]      = !single || short_end > 6'd8;
+      item_entry[item][F_PAD +: 2]         = place_pad[item];
     end
   end
 
@@ -395,7 +459,7 @@
 
   assign direct_low         = item_entry[0][F_LOW +: 3];
   assign direct_end_low     = item_entry[0][F_END_LOW +: 4];
-  assign direct_windows     = item_entry[0][F_WINDOWS +: 10];
+  assign direct_windows     = {item_entry[0][F_WINDOWS_TOP], item_entry[0][F_WINDOWS +: 10]};
   assign direct_lead_bank   = item_entry[0][F_LEAD_BANK +: 3];
   assign direct_lead_row    = item_entry[0][F_LEAD_ROW +: 8];
   assign direct_trail_bank  = item_entry[0][F_TRAIL_BANK +: 3];
@@ -403,6 +467,7 @@
   assign direct_single      = item_entry[0][F_SINGLE];
   assign direct_first_bytes = item_entry[0][F_FIRST_BYTES +: 5];
   assign direct_first_trail = item_entry[0][F_FIRST_TRAIL];
+  assign direct_pad         = item_entry[0][F_PAD +: 2];
 
   // Head entries
   // The read pointer is one-hot, so the head is a plain AND-OR of the
@@ -419,7 +484,7 @@
       head_marker[item]      = head[F_MARKER];
       head_low[item]         = head[F_LOW +: 3];
       head_end_low[item]     = head[F_END_LOW +: 4];
-      head_windows[item]     = head[F_WINDOWS +: 10];
+      head_windows[item]     = {head[F_WINDOWS_TOP], head[F_WINDOWS +: 10]};
       head_lead_bank[item]   = head[F_LEAD_BANK +: 3];
       head_lead_row[item]    = head[F_LEAD_ROW +: 8];
       head_trail_bank[item]  = head[F_TRAIL_BANK +: 3];
@@ -429,6 +494,7 @@
       head_first_bytes[item] = head[F_FIRST_BYTES +: 5];
       head_lead_bytes[item]  = head[F_LEAD_BYTES +: 4];
       head_first_trail[item] = head[F_FIRST_TRAIL];
+      head_pad[item]         = head[F_PAD +: 2];
     end
   end
 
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
@@ -191,6 +193,7 @@
     .clk              (clk_core),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
+    .align_rows       (align_rows),
     .beat_data        (beat_data),
     .beat_mask        (beat_mask),
     .beat_used        (beat_used),
@@ -247,7 +250,7 @@
   logic [1:0]             head_marker;
   logic [1:0][2:0]        head_low;
   logic [1:0][3:0]        head_end_low;
-  logic [1:0][9:0]        head_windows;
+  logic [1:0][10:0]       head_windows;
   logic [1:0][2:0]        head_lead_bank;
   logic [1:0][7:0]        head_lead_row;
   logic [1:0][2:0]        head_trail_bank;
@@ -257,10 +260,11 @@
   logic [1:0][4:0]        head_first_bytes;
   logic [1:0][3:0]        head_lead_bytes;
   logic [1:0]             head_first_trail;
+  logic [1:0][1:0]        head_pad;
   logic                   direct_valid;
   logic [2:0]             direct_low;
   logic [3:0]             direct_end_low;
-  logic [9:0]             direct_windows;
+  logic [10:0]            direct_windows;
   logic [2:0]             direct_lead_bank;
   logic [7:0]             direct_lead_row;
   logic [2:0]             direct_trail_bank;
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
