// ---------------------------------------------------------------------
// lane_span_queue.sv  Kept spans in order, prepared for the scheduler
// ---------------------------------------------------------------------
module lane_span_queue #(
  parameter int BANKS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Queued beat, or the beat entering the empty queue
  input  logic              queue_valid,
  input  logic              queue_bypass,
  input  logic [15:0]       beat_outside,
  input  logic [15:0][13:0] span_address,
  input  logic [15:0][14:0] span_length,
  input  logic [15:0]       span_keep,
  input  logic [15:0]       head_keep,
  input  logic              column_last,
  input  logic              queue_pop,
  output logic              spans_done,

  // First two entries
  output logic [1:0]        head_valid,
  output logic [1:0]        head_marker,
  output logic [1:0][2:0]   head_low,
  output logic [1:0][2:0]   head_bank,
  output logic [1:0][7:0]   head_row,
  output logic [1:0][14:0]  head_length,
  output logic [1:0]        head_single,
  input  logic [1:0]        pop_count,

  // Span handed straight to the scheduler
  output logic              direct_valid,
  output logic [2:0]        direct_low,
  output logic [2:0]        direct_bank,
  output logic [7:0]        direct_row,
  output logic [14:0]       direct_length,
  output logic              direct_single,
  input  logic              direct_take,

  output logic              busy
);

  localparam int DEPTH = 6;

  // Entry layout
  localparam int F_MARKER    = 0;
  localparam int F_LOW       = 1;
  localparam int F_BANK      = 4;
  localparam int F_ROW       = 7;
  localparam int F_LENGTH    = 15;
  localparam int F_SINGLE    = 30;
  localparam int ENTRY_WIDTH = 31;

  logic advance;

  // Span walk
  // Two kept spans leave the beat each cycle, then a column-end marker
  // when the beat is the last of its column. The walk starts on a beat in
  // the cycle it enters the empty queue. Only its used bits are ready that
  // early, so a span outside the buffer can be picked then and later from
  // what remains. Such a span is flagged, and it is dropped at placement.
  logic        loaded;
  logic [15:0] remaining;
  logic        marker_pending;
  logic        walk_valid;
  logic [15:0] walk_remaining;
  logic [15:0] walk_outside;
  logic        walk_marker;
  logic [15:0] first_one;
  logic [15:0] second_one;
  logic        has_first;
  logic        has_second;
  logic        emit;
  logic [1:0]  item_valid;
  logic [1:0]  item_marker;
  logic [15:0] remaining_after;
  logic        marker_after;

  assign walk_valid     = queue_valid || queue_bypass;
  assign walk_remaining = loaded ? remaining : span_keep;
  assign walk_outside   = queue_valid ? ~head_keep : beat_outside;
  assign walk_marker    = loaded ? marker_pending : column_last;

  // Kept spans up to each slot, one or more and two or more, as a prefix
  // of doubling reach
  logic [15:0] any_up_to;
  logic [15:0] two_up_to;

  always_comb begin
    any_up_to = walk_remaining;
    two_up_to = '0;
    for (int reach = 1; reach < 16; reach = 2 * reach) begin
      for (int span = 15; span >= reach; span--) begin
        two_up_to[span] = two_up_to[span] || two_up_to[span - reach]
                       || (any_up_to[span] && any_up_to[span - reach]);
        any_up_to[span] = any_up_to[span] || any_up_to[span - reach];
      end
    end
    first_one[0]  = walk_remaining[0];
    second_one[0] = 1'b0;
    for (int span = 1; span < 16; span++) begin
      first_one[span]  = walk_remaining[span] && !any_up_to[span - 1];
      second_one[span] = walk_remaining[span] && any_up_to[span - 1] && !two_up_to[span - 1];
    end
  end

  assign has_first  = any_up_to[15];
  assign has_second = two_up_to[15];
  assign emit       = advance && walk_valid && (has_first || walk_marker);

  assign item_valid[0]  = emit;
  assign item_marker[0] = !has_first;
  assign item_valid[1]  = emit && (has_second || (has_first && walk_marker));
  assign item_marker[1] = !has_second;

  assign remaining_after = emit ? (walk_remaining & ~first_one & ~second_one) : walk_remaining;
  assign marker_after    = walk_marker && !(emit && (!has_first || !has_second));

  // Queued beat done
  // The test repeats the walk on the queued head alone. The beat entering
  // the queue is never done in that cycle, and its data would otherwise
  // reach the pop through the walk.
  logic [15:0] done_remaining;
  logic        done_emit;

  assign done_remaining = loaded ? remaining : head_keep;

  // Kept spans counted up to three, as flags for one, two and three or
  // more, joined in a balanced tree
  logic done_one;
  logic done_two;
  logic done_three;

  always_comb begin
    logic [15:0] one;
    logic [15:0] two;
    logic [15:0] three;
    one   = done_remaining;
    two   = '0;
    three = '0;
    for (int width = 1; width < 16; width = 2 * width) begin
      for (int base = 0; base < 16; base = base + 2 * width) begin
        three[base] = three[base] || three[base + width]
                   || (two[base] && one[base + width]) || (one[base] && two[base + width]);
        two[base]   = two[base] || two[base + width] || (one[base] && one[base + width]);
        one[base]   = one[base] || one[base + width];
      end
    end
    done_one   = one[0];
    done_two   = two[0];
    done_three = three[0];
  end

  assign done_emit  = advance && (done_one || walk_marker);
  assign spans_done = queue_valid
                   && (done_emit ? !done_three : !done_one)
                   && !(walk_marker && !(done_emit && !done_two));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= (queue_valid && !queue_pop) || (queue_bypass && advance);
    end
  end

  always_ff @(posedge clk) begin
    remaining      <= remaining_after;
    marker_pending <= marker_after;
  end

  // Selected spans
  logic [1:0]       select_valid;
  logic [1:0]       select_marker;
  logic [1:0]       select_outside;
  logic [1:0][13:0] select_address;
  logic [1:0][14:0] select_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 2'b00;
    end else if (advance) begin
      select_valid <= item_valid;
    end
  end

  logic [1:0][13:0] pick_address;
  logic [1:0][14:0] pick_length;
  logic [1:0]       pick_outside;

  assign pick_outside[0] = |(first_one & walk_outside);
  assign pick_outside[1] = |(second_one & walk_outside);

  always_comb begin
    pick_address = '0;
    pick_length  = '0;
    for (int span = 0; span < 16; span++) begin
      pick_address[0] = pick_address[0] | ({14{first_one[span]}} & span_address[span]);
      pick_length[0]  = pick_length[0] | ({15{first_one[span]}} & span_length[span]);
      pick_address[1] = pick_address[1] | ({14{second_one[span]}} & span_address[span]);
      pick_length[1]  = pick_length[1] | ({15{second_one[span]}} & span_length[span]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      select_marker  <= item_marker;
      select_outside <= pick_outside;
      select_address <= pick_address;
      select_length  <= pick_length;
    end
  end

  // Bank placement of the first word
  // With 8 banks the placement is bit slicing. Other bank counts divide
  // by a constant, which takes a pipeline stage of its own.
  logic [1:0]       place_valid;
  logic [1:0]       place_marker;
  logic [1:0]       place_outside;
  logic [1:0][13:0] place_address;
  logic [1:0][14:0] place_length;
  logic [1:0][2:0]  place_bank;
  logic [1:0][7:0]  place_row;
  logic [1:0][2:0]  divide_bank;
  logic [1:0][7:0]  divide_row;

  always_comb begin
    for (int item = 0; item < 2; item++) begin
      logic [10:0] word;
      word = select_address[item][13:3];
      divide_bank[item] = 3'(word % 11'(BANKS));
      divide_row[item]  = 8'(word / 11'(BANKS));
    end
  end

  if (BANKS == 8) begin : g_slice
    assign place_valid   = select_valid;
    assign place_marker  = select_marker;
    assign place_outside = select_outside;
    assign place_address = select_address;
    assign place_length  = select_length;
    assign place_bank    = divide_bank;
    assign place_row     = divide_row;
  end else begin : g_divide
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        place_valid <= 2'b00;
      end else if (advance) begin
        place_valid <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        place_marker  <= select_marker;
        place_outside <= select_outside;
        place_address <= select_address;
        place_length  <= select_length;
        place_bank    <= divide_bank;
        place_row     <= divide_row;
      end
    end
  end

  // Entries
  logic [1:0][ENTRY_WIDTH-1:0] item_entry;

  always_comb begin
    for (int item = 0; item < 2; item++) begin
      item_entry[item] = '0;
      item_entry[item][F_MARKER]       = place_marker[item];
      item_entry[item][F_LOW +: 3]     = place_address[item][2:0];
      item_entry[item][F_BANK +: 3]    = place_bank[item];
      item_entry[item][F_ROW +: 8]     = place_row[item];
      item_entry[item][F_LENGTH +: 15] = place_length[item];
      item_entry[item][F_SINGLE]       = place_length[item] <= 15'd16;
    end
  end

  // Entry storage
  // When the queue is empty and the scheduler is idle or finishes its
  // span, the first span also goes straight to the scheduler. It is
  // written all the same and read past at once, so that the write
  // enables do not wait for the scheduler.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic [1:0]       push;
  logic [1:0]       read_count;

  assign advance      = place_valid == 2'b00 || count <= 3'(DEPTH - 2);
  assign push         = advance ? place_valid & ~place_outside : 2'b00;
  assign direct_valid = push[0] && !place_marker[0];
  assign read_count   = pop_count + 2'(direct_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 3'd0;
    end else begin
      case (2'(push[0]) + 2'(push[1]))
        2'd1:    write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        2'd2:    write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
        default: write_select <= write_select;
      endcase
      case (read_count)
        2'd1:    read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        2'd2:    read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
        default: read_select <= read_select;
      endcase
      count <= count + 3'(push[0]) + 3'(push[1]) - 3'(read_count);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clock;

    assign write_first  = push[0] && write_select[index];
    assign write_second = push[1] && (push[0] ? write_select[(index + DEPTH - 1) % DEPTH] : write_select[index]);

    sce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= write_first ? item_entry[0] : item_entry[1];
    end

    assign entry[index] = stored;
  end

  assign direct_low    = item_entry[0][F_LOW +: 3];
  assign direct_bank   = item_entry[0][F_BANK +: 3];
  assign direct_row    = item_entry[0][F_ROW +: 8];
  assign direct_length = item_entry[0][F_LENGTH +: 15];
  assign direct_single = item_entry[0][F_SINGLE];

  // Head entries
  // The read pointer is one-hot, so the head is a plain AND-OR of the
  // entries on the scheduler loop.
  always_comb begin
    for (int item = 0; item < 2; item++) begin
      logic [ENTRY_WIDTH-1:0] head;
      logic [DEPTH-1:0]       select;
      select = item == 0 ? read_select : {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      head   = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head = head | ({ENTRY_WIDTH{select[index]}} & entry[index]);
      end
      head_marker[item] = head[F_MARKER];
      head_low[item]    = head[F_LOW +: 3];
      head_bank[item]   = head[F_BANK +: 3];
      head_row[item]    = head[F_ROW +: 8];
      head_length[item] = head[F_LENGTH +: 15];
      head_single[item] = head[F_SINGLE];
    end
  end

  assign head_valid[0] = count >= 3'd1;
  assign head_valid[1] = count >= 3'd2;

  assign busy = |select_valid || |place_valid || count != 3'd0;

endmodule
