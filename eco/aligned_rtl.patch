diff -ruN a/lane_align.sv b/lane_align.sv
--- a/lane_align.sv
+++ b/lane_align.sv
@@ -0,0 +1,161 @@
+// ---------------------------------------------------------------------
+// lane_align.sv  Aligned-row logic at its points in the lane
+// ---------------------------------------------------------------------
+// Each module takes base signals and gives the value that replaces one of
+// them, so that synthesis keeps them apart and the ECO can patch the
+// routed lane at the same nets.
+
+// =====================================================================
+// Row length rounding
+// =====================================================================
+// Bit 17 passes through: four 15-bit lengths sum to 131,068 at most, so
+// the increment never carries out of bit 16.
+module lane_align_round (
+  input  logic [17:0] length,
+  input  logic        align_rows,
+  output logic [17:0] rounded
+);
+
+  logic carry;
+
+  assign carry   = align_rows && length[1:0] != 2'd0;
+  assign rounded = {length[17], length[16:2] + 15'(carry), align_rows ? 2'd0 : length[1:0]};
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
+// Row pads of the two placed spans
+// =====================================================================
+// The phase is the length modulo 4 of the row in progress. A span that
+// ends its row takes the pad to the next multiple of 4. The pads are
+// formed whether the spans are pushed or not, since only a pushed span's
+// pad is read, and the phase moves on with the pushes.
+module lane_align_pad (
+  input  logic            align_rows,
+  input  logic            advance,
+  input  logic [1:0]      kept,
+  input  logic [1:0]      place_end,
+  input  logic [1:0][1:0] place_length,
+  input  logic [1:0]      phase,
+  output logic [1:0][1:0] place_pad,
+  output logic [1:0]      phase_next
+);
+
+  always_comb begin
+    logic [1:0] running;
+    running = phase;
+    for (int item = 0; item < 2; item++) begin
+      logic [1:0] sum;
+      sum = running + place_length[item];
+      place_pad[item] = {2{align_rows && place_end[item]}} & 2'(-sum);
+      if (kept[item]) begin
+        running = place_end[item] ? 2'd0 : sum;
+      end
+    end
+    phase_next = advance ? running : phase;
+  end
+
+endmodule
+
+// =====================================================================
+// Padded entry fields
+// =====================================================================
+// The pad moves the span's last byte. Past the end of its last window it
+// adds a window of pad alone, which the single and two-window flags
+// follow. The first window's byte count takes the pad only when that
+// window stays the last, and is the full window when the pad spills.
+module lane_align_fields (
+  input  logic [2:0]  low,
+  input  logic [13:0] last,
+  input  logic        single,
+  input  logic        two,
+  input  logic [4:0]  first_bytes,
+  input  logic [1:0]  pad,
+  output logic [13:0] padded_last,
+  output logic        padded_single,
+  output logic        padded_two,
+  output logic [4:0]  padded_first_bytes
+);
+
+  logic [4:0] end_sum;
+  logic       spill;
+
+  assign end_sum            = {1'b0, last[3:0]} + {3'b000, pad};
+  assign spill              = end_sum[4];
+  assign padded_last        = {last[13:4] + 10'(spill), end_sum[3:0]};
+  assign padded_single      = single && !spill;
+  assign padded_two         = spill ? single : two;
+  assign padded_first_bytes = spill ? 5'(5'd16 - {2'b00, low}) : first_bytes + (single ? {3'b000, pad} : 5'd0);
+
+endmodule
+
+// =====================================================================
+// Read limits of the chunk
+// =====================================================================
+// The pad is counted and never read. Where it passes the end of the
+// span's last window of bytes, that window reads up to the last byte and
+// the window of pad alone reads nothing.
+module lane_align_limit (
+  input  logic [3:0] span_end_low,
+  input  logic [1:0] span_pad,
+  input  logic       span_last,
+  input  logic       span_left_one,
+  input  logic [3:0] head_end_low,
+  input  logic [1:0] head_pad,
+  input  logic       head_single,
+  input  logic       head_two,
+  input  logic       join_lead,
+  output logic [3:0] first_high,
+  output logic [3:0] second_high,
+  output logic       span_void
+);
+
+  logic       span_over;
+  logic [3:0] span_read_end;
+  logic       head_over;
+  logic [3:0] head_read_end;
+
+  assign {span_over, span_read_end} = {1'b0, span_end_low} - {3'b000, span_pad};
+  assign {head_over, head_read_end} = {1'b0, head_end_low} - {3'b000, head_pad};
+
+  assign span_void   = span_last && span_over;
+  assign first_high  = span_last || (span_over && span_left_one) ? span_read_end : 4'd15;
+  assign second_high = join_lead ? 4'd7 : (head_single || (head_over && head_two) ? head_read_end : 4'd15);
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
@@ -159,10 +162,26 @@
     end
   end
 
+  // Aligned rows
+  logic [17:0] rounded_a;
+  logic [17:0] rounded_b;
+
+  lane_align_round u_round_a (
+    .length     (length_a),
+    .align_rows (align_rows),
+    .rounded    (rounded_a)
+  );
+
+  lane_align_round u_round_b (
+    .length     (length_b),
+    .align_rows (align_rows),
+    .rounded    (rounded_b)
+  );
+
   always_ff @(posedge stage_clock) begin
     length_count      <= count;
-    length_row_a      <= length_a;
-    length_row_b      <= length_b;
+    length_row_a      <= rounded_a;
+    length_row_b      <= rounded_b;
     length_column_end <= column_end;
     length_error      <= error;
   end
diff -ruN a/lane_bank_scheduler.sv b/lane_bank_scheduler.sv
--- a/lane_bank_scheduler.sv
+++ b/lane_bank_scheduler.sv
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
@@ -86,6 +88,7 @@
   logic       span_last;
   logic [4:0] span_bytes;
   logic       span_trail;
+  logic [1:0] span_pad;
 
   logic [3:0] position;
   logic [3:0] credit;
@@ -250,6 +253,7 @@
       span_last       <= direct_single;
       span_bytes      <= direct_first_bytes;
       span_trail      <= direct_first_trail;
+      span_pad        <= direct_pad;
     end else if (load_first || load_after) begin
       int item;
       item = load_after ? 1 : 0;
@@ -263,6 +267,7 @@
       span_last       <= head_single[item];
       span_bytes      <= head_first_bytes[item];
       span_trail      <= head_first_trail[item];
+      span_pad        <= head_pad[item];
     end else if (load_second || load_shift || step) begin
       span_lead_bank  <= next_lead_bank;
       span_lead_row   <= next_lead_row;
@@ -274,6 +279,9 @@
       span_last       <= next_last;
       span_bytes      <= next_last ? {1'b0, next_end_low} + 5'd1 : 5'd16;
       span_trail      <= !next_last || next_end_low[3];
+      if (load_second || load_shift) begin
+        span_pad      <= head_pad[0];
+      end
     end
   end
 
@@ -298,6 +306,27 @@
     end
   end
 
+  // Read limits
+  // A row's pad is counted with its last span and never read.
+  logic [3:0] first_high_next;
+  logic [3:0] second_high_next;
+  logic       span_void;
+
+  lane_align_limit u_limit (
+    .span_end_low  (span_end_low),
+    .span_pad      (span_pad),
+    .span_last     (span_last),
+    .span_left_one (span_left == 10'd1),
+    .head_end_low  (head_end_low[0]),
+    .head_pad      (head_pad[0]),
+    .head_single   (head_single[0]),
+    .head_two      (head_two[0]),
+    .join_lead     (join_lead),
+    .first_high    (first_high_next),
+    .second_high   (second_high_next),
+    .span_void     (span_void)
+  );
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
+    first_high            <= first_high_next;
     second_lead_bank      <= head_lead_bank[0];
     second_lead_row       <= head_lead_row[0];
     second_trail_bank     <= head_trail_bank[0];
     second_trail_row      <= head_trail_row[0];
     second_low            <= head_low[0];
-    second_high           <= join_lead ? 4'd7 : (head_single[0] ? head_end_low[0] : 4'd15);
+    second_high           <= second_high_next;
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
@@ -223,8 +228,21 @@
     end
   end
 
+  // Row ends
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
+      select_end     <= pick_end;
       select_marker  <= item_marker;
       select_outside <= pick_outside;
       select_address <= pick_address;
@@ -241,6 +259,7 @@
   logic [1:0]       place_outside;
   logic [1:0][13:0] place_address;
   logic [1:0][14:0] place_length;
+  logic [1:0]       place_end;
   logic [1:0][2:0]  place_lead_bank;
   logic [1:0][7:0]  place_lead_row;
   logic [1:0][2:0]  place_trail_bank;
@@ -269,6 +288,7 @@
     assign place_outside    = select_outside;
     assign place_address    = select_address;
     assign place_length     = select_length;
+    assign place_end        = select_end;
     assign place_lead_bank  = divide_lead_bank;
     assign place_lead_row   = divide_lead_row;
     assign place_trail_bank = divide_trail_bank;
@@ -288,6 +308,7 @@
         place_outside    <= select_outside;
         place_address    <= select_address;
         place_length     <= select_length;
+        place_end        <= select_end;
         place_lead_bank  <= divide_lead_bank;
         place_lead_row   <= divide_lead_row;
         place_trail_bank <= divide_trail_bank;
@@ -296,42 +317,105 @@
     end
   end
 
+  // Row pads
+  logic [1:0]       push;
+  logic [1:0]       phase;
+  logic [1:0]       phase_next;
+  logic [1:0][1:0]  place_pad;
+  logic [1:0][1:0]  place_length_low;
+
+  assign place_length_low[0] = place_length[0][1:0];
+  assign place_length_low[1] = place_length[1][1:0];
+
+  lane_align_pad u_pad (
+    .align_rows   (align_rows),
+    .advance      (advance),
+    .kept         (place_valid & ~place_outside),
+    .place_end    (place_end),
+    .place_length (place_length_low),
+    .phase        (phase),
+    .place_pad    (place_pad),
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
   // Entries
   logic [1:0][ENTRY_WIDTH-1:0] item_entry;
+  logic [1:0][13:0]            item_last;
+  logic [1:0]                  item_single;
+  logic [1:0]                  item_two;
+  logic [1:0][4:0]             item_first_bytes;
+  logic [1:0][5:0]             item_short_end;
 
   // The first window's fields come from short compares on the length,
   // beside the full sum for the later windows.
   always_comb begin
     for (int item = 0; item < 2; item++) begin
-      logic [2:0]  low;
-      logic [13:0] last;
-      logic [3:0]  end_low;
-      logic [9:0]  windows;
-      logic [5:0]  short_end;
-      logic        single;
-      low       = place_address[item][2:0];
-      last      = 14'({12'd0, low} + place_length[item] - 15'd1);
-      end_low   = last[3:0];
-      windows   = last[13:4];
-      short_end = {1'b0, place_length[item][4:0]} + {3'd0, low};
-      single    = place_length[item][14:5] == 10'd0 && short_end <= 6'd16;
-      item_entry[item] = '0;
-      item_entry[item][F_MARKER]           = place_marker[item];
-      item_entry[item][F_LOW +: 3]         = low;
-      item_entry[item][F_END_LOW +: 4]     = end_low;
-      item_entry[item][F_WINDOWS +: 10]    = windows;
-      item_entry[item][F_LEAD_BANK +: 3]   = place_lead_bank[item];
-      item_entry[item][F_LEAD_ROW +: 8]    = place_lead_row[item];
-      item_entry[item][F_TRAIL_BANK +: 3]  = place_trail_bank[item];
-      item_entry[item][F_TRAIL_ROW +: 8]   = place_trail_row[item];
-      item_entry[item][F_SINGLE]           = single;
-      item_entry[item][F_TWO]              = windows == 10'd1;
-      item_entry[item][F_FIRST_BYTES +: 5] = single ? place_length[item][4:0] : 5'(5'd16 - {2'b0, low});
-      item_entry[item][F_LEAD_BYTES +: 4]  = 4'(4'd8 - {1'b0, low});
-      item_entry[item][F_FIRST_TRAIL]      = !single || short_end > 6'd8;
+      logic [2:0] low;
+      low                    = place_address[item][2:0];
+      item_last[item]        = 14'({12'd0, low} + place_length[item] - 15'd1);
+      item_short_end[item]   = {1'b0, place_length[item][4:0]} + {3'd0, low};
+      item_single[item]      = place_length[item][14:5] == 10'd0 && item_short_end[item] <= 6'd16;
+      item_two[item]         = item_last[item][13:4] == 10'd1;
+      item_first_bytes[item] = item_single[item] ? place_length[item][4:0] : 5'(5'd16 - {2'b0, low});
     end
   end
 
+  // A row's pad counts in the end and window fields of its last span.
+  // The lead-byte count's two low bits follow from the span's low address
+  // bits, so the entry holds the pad there and the head forms them again.
+  for (genvar item = 0; item < 2; item++) begin : g_item
+    logic [13:0] padded_last;
+    logic        padded_single;
+    logic        padded_two;
+    logic [4:0]  padded_first_bytes;
+    logic [2:0]  low;
+    logic [3:0]  lead_bytes;
+    logic [ENTRY_WIDTH-1:0] value;
+
+    lane_align_fields u_fields (
+      .low                (place_address[item][2:0]),
+      .last               (item_last[item]),
+      .single             (item_single[item]),
+      .two                (item_two[item]),
+      .first_bytes        (item_first_bytes[item]),
+      .pad                (place_pad[item]),
+      .padded_last        (padded_last),
+      .padded_single      (padded_single),
+      .padded_two         (padded_two),
+      .padded_first_bytes (padded_first_bytes)
+    );
+
+    assign low        = place_address[item][2:0];
+    assign lead_bytes = 4'(4'd8 - {1'b0, low});
+
+    always_comb begin
+      value = '0;
+      value[F_MARKER]           = place_marker[item];
+      value[F_LOW +: 3]         = low;
+      value[F_END_LOW +: 4]     = padded_last[3:0];
+      value[F_WINDOWS +: 10]    = padded_last[13:4];
+      value[F_LEAD_BANK +: 3]   = place_lead_bank[item];
+      value[F_LEAD_ROW +: 8]    = place_lead_row[item];
+      value[F_TRAIL_BANK +: 3]  = place_trail_bank[item];
+      value[F_TRAIL_ROW +: 8]   = place_trail_row[item];
+      value[F_SINGLE]           = padded_single;
+      value[F_TWO]              = padded_two;
+      value[F_FIRST_BYTES +: 5] = padded_first_bytes;
+      value[F_LEAD_BYTES +: 4]  = {lead_bytes[3:2], place_pad[item]};
+      value[F_FIRST_TRAIL]      = !item_single[item] || item_short_end[item] > 6'd8;
+    end
+
+    assign item_entry[item] = value;
+  end
+
   // Entry storage
   // When the queue is empty and the scheduler is idle or finishes its
   // span, the first span also goes straight to the scheduler. It is
@@ -341,7 +425,6 @@
   logic [DEPTH-1:0] write_select;
   logic [DEPTH-1:0] read_select;
   logic [2:0]       count;
-  logic [1:0]       push;
   logic [1:0]       read_count;
 
   assign advance      = place_valid == 2'b00 || count <= 3'(DEPTH - 2);
@@ -403,18 +486,29 @@
   assign direct_single      = item_entry[0][F_SINGLE];
   assign direct_first_bytes = item_entry[0][F_FIRST_BYTES +: 5];
   assign direct_first_trail = item_entry[0][F_FIRST_TRAIL];
+  assign direct_pad         = item_entry[0][F_LEAD_BYTES +: 2];
 
   // Head entries
   // The read pointer is one-hot, so the head is a plain AND-OR of the
-  // entries on the scheduler loop.
+  // entries on the scheduler loop. Each entry's lead-byte count takes its
+  // two low bits from the entry's low address bits, and its pad goes to
+  // the head apart.
   always_comb begin
     for (int item = 0; item < 2; item++) begin
       logic [ENTRY_WIDTH-1:0] head;
+      logic [1:0]             pad;
       logic [DEPTH-1:0]       select;
       select = item == 0 ? read_select : {read_select[DEPTH-2:0], read_select[DEPTH-1]};
       head   = '0;
+      pad    = '0;
       for (int index = 0; index < DEPTH; index++) begin
-        head = head | ({ENTRY_WIDTH{select[index]}} & entry[index]);
+        logic [ENTRY_WIDTH-1:0] value;
+        logic [3:0]             lead_bytes;
+        value      = entry[index];
+        lead_bytes = 4'(4'd8 - {1'b0, value[F_LOW +: 3]});
+        value[F_LEAD_BYTES +: 2] = lead_bytes[1:0];
+        head = head | ({ENTRY_WIDTH{select[index]}} & value);
+        pad  = pad | ({2{select[index]}} & entry[index][F_LEAD_BYTES +: 2]);
       end
       head_marker[item]      = head[F_MARKER];
       head_low[item]         = head[F_LOW +: 3];
@@ -427,6 +521,7 @@
       head_single[item]      = head[F_SINGLE];
       head_two[item]         = head[F_TWO];
       head_first_bytes[item] = head[F_FIRST_BYTES +: 5];
+      head_pad[item]         = pad;
       head_lead_bytes[item]  = head[F_LEAD_BYTES +: 4];
       head_first_trail[item] = head[F_FIRST_TRAIL];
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
