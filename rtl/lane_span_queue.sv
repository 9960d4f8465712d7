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

  // First four entries
  output logic [3:0]        head_valid,
  output logic [3:0]        head_marker,
  output logic [3:0][2:0]   head_low,
  output logic [3:0][2:0]   head_bank,
  output logic [3:0][7:0]   head_row,
  output logic [3:0][14:0]  head_length,
  output logic [3:0]        head_single,
  output logic [3:0]        head_outside,
  input  logic [2:0]        pop_count,

  output logic              busy
);

  // Up to four spans leave the walk each cycle, and a column-end marker
  // behind them, as many as the queue has room for, and are written into
  // the entries at once. The scheduler may take four entries a cycle, and
  // with eight entries four are always queued or being written while the
  // walk has spans.
  localparam int ITEMS = 4;
  localparam int DEPTH = 8;

  // Entry layout
  localparam int F_MARKER    = 0;
  localparam int F_LOW       = 1;
  localparam int F_BANK      = 4;
  localparam int F_ROW       = 7;
  localparam int F_LENGTH    = 15;
  localparam int F_SINGLE    = 30;
  localparam int F_OUTSIDE   = 31;
  localparam int ENTRY_WIDTH = 32;

  // Counts to five as flags: flag n is set when n or more are set among
  // the slots joined
  function automatic logic [5:1] count_join(input logic [5:1] low, input logic [5:1] high);
    logic [5:1] sum;
    for (int total = 1; total <= 5; total++) begin
      sum[total] = low[total] || high[total];
      for (int part = 1; part < total; part++) begin
        sum[total] = sum[total] || (low[part] && high[total - part]);
      end
    end
    return sum;
  endfunction

  // Room
  // The queue's free entries, counted to four as flags: room[n] is set
  // when n or more are free.
  logic [3:0]       count;
  logic [ITEMS+1:1] room;

  always_comb begin
    for (int free = 1; free <= ITEMS + 1; free++) begin
      room[free] = count <= 4'(DEPTH - free);
    end
  end

  // Span walk
  // The kept spans leave the beat in order, then a column-end marker when
  // the beat is the last of its column. The walk starts on a beat in the
  // cycle it enters the empty queue. Only its used bits are ready that
  // early, so a span outside the buffer can be picked then and later from
  // what remains. Such a span is written with a flag, and the scheduler
  // passes over it.
  logic                   loaded;
  logic [15:0]            remaining;
  logic                   marker_pending;
  logic                   walk_valid;
  logic [15:0]            walk_remaining;
  logic [15:0]            walk_outside;
  logic                   walk_marker;
  logic [ITEMS-1:0][15:0] pick_one;
  logic [ITEMS+1:1]       has;
  logic [ITEMS:0]         item_valid;
  logic [ITEMS-1:0]       item_marker;
  logic [15:0]            remaining_after;
  logic                   marker_after;

  assign walk_valid     = queue_valid || queue_bypass;
  assign walk_remaining = loaded ? remaining : span_keep;
  assign walk_outside   = queue_valid ? ~head_keep : beat_outside;
  assign walk_marker    = loaded ? marker_pending : column_last;

  // Kept spans up to each slot, counted to four, as a prefix of doubling
  // reach. Slot s is pick n when it is kept and n spans come before it.
  logic [15:0][5:1] up_to;

  always_comb begin
    for (int span = 0; span < 16; span++) begin
      up_to[span] = {4'b0000, walk_remaining[span]};
    end
    for (int reach = 1; reach < 16; reach = 2 * reach) begin
      for (int span = 15; span >= reach; span--) begin
        up_to[span] = count_join(up_to[span - reach], up_to[span]);
      end
    end
    for (int item = 0; item < ITEMS; item++) begin
      pick_one[item][0] = item == 0 && walk_remaining[0];
      for (int span = 1; span < 16; span++) begin
        logic ahead;
        ahead = item == 0 ? !up_to[span - 1][1] : up_to[span - 1][item] && !up_to[span - 1][item + 1];
        pick_one[item][span] = walk_remaining[span] && ahead;
      end
    end
    for (int spans = 1; spans <= ITEMS + 1; spans++) begin
      has[spans] = up_to[15][spans];
    end
  end

  // Item n is the n-th kept span, or the marker where exactly n spans are
  // left, and leaves when the queue has room for n + 1. Item four can
  // only be the marker.
  always_comb begin
    remaining_after = walk_remaining;
    marker_after    = walk_marker;
    for (int item = 0; item < ITEMS; item++) begin
      logic enough;
      logic exact;
      logic leaves;
      enough = has[item + 1];
      exact  = (item == 0 || has[item]) && !enough;
      leaves = walk_valid && room[item + 1];
      item_valid[item]  = leaves && (enough || (exact && walk_marker));
      item_marker[item] = !enough;
      if (leaves) begin
        remaining_after = remaining_after & ~pick_one[item];
        if (exact) begin
          marker_after = 1'b0;
        end
      end
    end
    item_valid[ITEMS] = walk_valid && room[ITEMS + 1] && walk_marker && has[ITEMS] && !has[ITEMS + 1];
    if (item_valid[ITEMS]) begin
      marker_after = 1'b0;
    end
  end

  // Queued beat done
  // The test repeats the walk on the queued head alone. The beat entering
  // the queue is never done in that cycle, and its data would otherwise
  // reach the pop through the walk. Kept spans are counted to five in a
  // balanced tree. The beat is done when the items that leave take every
  // span left and, at a column's end, the marker too.
  logic [15:0] done_remaining;
  logic [5:1]  done_count;
  logic        done_spans;
  logic        done_marker;

  assign done_remaining = loaded ? remaining : head_keep;

  always_comb begin
    logic [15:0][5:1] node;
    for (int span = 0; span < 16; span++) begin
      node[span] = {4'b0000, done_remaining[span]};
    end
    for (int width = 1; width < 16; width = 2 * width) begin
      for (int base = 0; base < 16; base = base + 2 * width) begin
        node[base] = count_join(node[base], node[base + width]);
      end
    end
    done_count = node[0];
  end

  always_comb begin
    done_spans  = !done_count[1];
    done_marker = 1'b0;
    for (int free = 1; free <= ITEMS + 1; free++) begin
      if (room[free]) begin
        done_spans  = !done_count[(free < ITEMS ? free : ITEMS) + 1];
        done_marker = !done_count[free];
      end
    end
  end

  assign spans_done = queue_valid && done_spans && (!walk_marker || done_marker);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= (queue_valid && !queue_pop) || (queue_bypass && room[1]);
    end
  end

  always_ff @(posedge clk) begin
    remaining      <= remaining_after;
    marker_pending <= marker_after;
  end

  // Picked spans and their bank placement
  // With 8 banks the placement is bit slicing. Other bank counts divide
  // by a constant.
  logic [ITEMS-1:0][ENTRY_WIDTH-1:0] item_entry;

  always_comb begin
    for (int item = 0; item < ITEMS; item++) begin
      logic [13:0] address;
      logic [14:0] length;
      logic [10:0] word;
      address = '0;
      length  = '0;
      for (int span = 0; span < 16; span++) begin
        address = address | ({14{pick_one[item][span]}} & span_address[span]);
        length  = length | ({15{pick_one[item][span]}} & span_length[span]);
      end
      word = address[13:3];
      item_entry[item] = '0;
      item_entry[item][F_MARKER]       = item_marker[item];
      item_entry[item][F_LOW +: 3]     = address[2:0];
      item_entry[item][F_BANK +: 3]    = 3'(word % 11'(BANKS));
      item_entry[item][F_ROW +: 8]     = 8'(word / 11'(BANKS));
      item_entry[item][F_LENGTH +: 15] = length;
      item_entry[item][F_SINGLE]       = length <= 15'd16;
      item_entry[item][F_OUTSIDE]      = |(pick_one[item] & walk_outside);
    end
  end

  // Entry storage
  // Items are written in order behind the last entry.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH-1:0]                  write_select;
  logic [DEPTH-1:0]                  read_select;
  logic [2:0]                        push_count;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select, input logic [2:0] steps);
    logic [2*DEPTH-1:0] twice;
    twice = {select, select} << steps;
    return twice[2*DEPTH-1:DEPTH];
  endfunction

  always_comb begin
    push_count = 3'd0;
    for (int item = 0; item <= ITEMS; item++) begin
      push_count = push_count + 3'(item_valid[item]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 4'd0;
    end else begin
      write_select <= rotate(write_select, push_count);
      read_select  <= rotate(read_select, pop_count);
      count        <= count + 4'(push_count) - 4'(pop_count);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [ITEMS:0] write_item;
    logic           entry_clock;

    always_comb begin
      for (int item = 0; item <= ITEMS; item++) begin
        logic [DEPTH-1:0] at;
        at               = rotate(write_select, 3'(item));
        write_item[item] = item_valid[item] && at[index];
      end
    end

    sce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (|write_item),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] stored;
    logic [ENTRY_WIDTH-1:0] written;

    always_comb begin
      written = '0;
      for (int item = 0; item < ITEMS; item++) begin
        written = written | ({ENTRY_WIDTH{write_item[item]}} & item_entry[item]);
      end
      written[F_MARKER] = written[F_MARKER] | write_item[ITEMS];
    end

    always_ff @(posedge entry_clock) begin
      stored <= written;
    end

    assign entry[index] = stored;
  end

  // Head entries
  // The read pointer is one-hot, so each head is a plain AND-OR of the
  // entries on the scheduler loop.
  always_comb begin
    for (int item = 0; item < ITEMS; item++) begin
      logic [ENTRY_WIDTH-1:0] head;
      logic [DEPTH-1:0]       select;
      select = rotate(read_select, 3'(item));
      head   = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head = head | ({ENTRY_WIDTH{select[index]}} & entry[index]);
      end
      head_valid[item]   = count > 4'(item);
      head_marker[item]  = head[F_MARKER];
      head_low[item]     = head[F_LOW +: 3];
      head_bank[item]    = head[F_BANK +: 3];
      head_row[item]     = head[F_ROW +: 8];
      head_length[item]  = head[F_LENGTH +: 15];
      head_single[item]  = head[F_SINGLE];
      head_outside[item] = head[F_OUTSIDE];
    end
  end

  assign busy = count != 4'd0;

endmodule
