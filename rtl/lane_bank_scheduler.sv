// ---------------------------------------------------------------------
// lane_bank_scheduler.sv  Issues bank reads of up to 16 bytes a cycle
// ---------------------------------------------------------------------
module lane_bank_scheduler #(
  parameter int BANKS   = 8,
  parameter int CREDITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Span queue head
  input  logic [1:0]            head_valid,
  input  logic [1:0]            head_marker,
  input  logic [1:0][2:0]       head_low,
  input  logic [1:0][2:0]       head_bank,
  input  logic [1:0][7:0]       head_row,
  input  logic [1:0][14:0]      head_length,
  input  logic [1:0]            head_single,
  output logic [1:0]            pop_count,

  // Span handed over while idle
  input  logic                  direct_valid,
  input  logic [2:0]            direct_low,
  input  logic [2:0]            direct_bank,
  input  logic [7:0]            direct_row,
  input  logic [14:0]           direct_length,
  input  logic                  direct_single,
  output logic                  direct_take,

  // Data word credits
  input  logic                  credit_return,

  // Bank reads
  output logic [BANKS-1:0]      read_valid,
  output logic [BANKS-1:0][7:0] read_row,
  output logic [BANKS-1:0][2:0] read_rotate,
  output logic [BANKS-1:0][3:0] read_position,
  output logic [BANKS-1:0][3:0] read_count,

  // Chunk tag
  output logic                  chunk_valid,
  output logic                  chunk_marker,
  output logic [3:0]            chunk_position,
  output logic [4:0]            chunk_bytes,

  output logic                  busy
);

  // Word some words on from a bank and row
  function automatic logic [10:0] advance(input logic [2:0] bank, input logic [7:0] row, input logic [1:0] words);
    logic [3:0] sum;
    sum = {1'b0, bank} + {2'b0, words};
    if (sum >= 4'(BANKS)) begin
      return {row + 8'd1, 3'(sum - 4'(BANKS))};
    end
    return {row, sum[2:0]};
  endfunction

  // Current span
  // The span in hand is read 16 bytes a cycle from its next byte, which
  // sits at byte low of the word at bank and row. Such a piece reads up
  // to three words, in three banks in a row. Nets marked keep stay whole
  // through synthesis, so that a netlist ECO can take them as points.
  logic        span_valid;
  logic [2:0]  span_bank;
  logic [7:0]  span_row;
  logic [2:0]  span_low;
  logic [14:0] span_left;
  logic        span_last;
  logic [4:0]  span_bytes;
  (* keep *) logic [4:0]  span_reach;
  logic [1:0]  span_words;

  assign span_reach = {2'b0, span_low} + span_bytes;
  assign span_words = span_reach > 5'd16 ? 2'd3 : (span_reach > 5'd8 ? 2'd2 : 2'd1);

  logic [3:0] position;
  logic [3:0] credit;
  logic       credit_one;

  // Join test
  // The last piece of the span in hand leaves space for the first bytes
  // of the next span. They are taken up to that space, as far as the
  // banks behind the piece's own words reach, so that every bank is read
  // once. The next span goes on from the byte after them, which is a
  // word start when the banks' reach ends the join.
  logic       next_span;
  logic       after_span;
  logic       join_base;
  logic [4:0] head_bytes;
  logic [5:0] head_end;
  logic [4:0] space;
  (* keep *) logic [2:0] distance;
  logic       room_none;
  logic       room_one;
  logic       room_two;
  logic [4:0] reach;
  logic       reach_short;
  logic [4:0] take;
  logic       joined;
  (* keep *) logic       join_whole;
  (* keep *) logic [5:0] join_sum;
  logic       join_part;

  assign next_span  = head_valid[0] && !head_marker[0];
  assign after_span = head_valid[1] && !head_marker[1];
  assign join_base  = span_valid && span_last && next_span && credit_one;
  assign head_bytes = head_single[0] ? head_length[0][4:0] : 5'd16;
  assign head_end   = {3'b0, head_low[0]} + {1'b0, head_length[0][4:0]};
  assign space      = 5'd16 - span_bytes;
  assign distance   = 3'((4'(head_bank[0]) + 4'(BANKS) - 4'(span_bank)) % 4'(BANKS));
  assign room_none  = {1'b0, distance} < {1'b0, span_words};
  assign room_one   = !room_none && 4'(distance) == 4'(BANKS - 1);
  assign room_two   = !room_none && 4'(distance) == 4'(BANKS - 2);

  always_comb begin
    if (room_none) begin
      reach = 5'd0;
    end else if (room_one) begin
      reach = 5'd8 - {2'b0, head_low[0]};
    end else if (room_two) begin
      reach = 5'd16 - {2'b0, head_low[0]};
    end else begin
      reach = 5'd16;
    end
  end

  assign reach_short = reach < space;
  assign take        = reach_short ? reach : space;
  assign joined      = join_base && !room_none && space != 5'd0;
  assign join_sum    = {1'b0, span_bytes} + {1'b0, head_bytes};
  assign join_whole  = joined && head_single[0] && join_sum <= 6'd16
                    && !(room_one && head_end > 6'd8) && !(room_two && head_end > 6'd16);
  assign join_part   = joined && !join_whole;

  // Issue
  logic       issue_marker;
  logic       issue_data;
  logic       issue;
  (* keep *) logic [4:0] issue_bytes;
  logic       hold;
  logic       reserve;
  logic       exact_end;
  logic [5:0] end_alone;
  (* keep *) logic [5:0] end_head;
  logic [5:0] end_reach;
  (* keep *) logic [5:0] chunk_end;
  logic       completes;

  // A chunk completes one word at most, so one credit lets it go. With
  // no credit left, a word in progress is held by an empty chunk at its
  // position, so that the packer neither sends it short nor flushes it
  // without a credit.
  assign issue_marker = !span_valid && head_valid[0] && head_marker[0] && (credit_one || exact_end);
  assign issue_data   = span_valid && credit_one;
  assign issue        = issue_marker || issue_data;
  assign hold         = !issue && !credit_one && position != 4'd0;

  // Chunk end
  // The chunk's byte count and its end in the output word are summed for
  // each way the join can end, beside the join test, which then only
  // chooses. A chunk that takes the whole space ends 16 bytes on.
  logic [4:0] reach_bytes;

  assign end_alone   = {2'b0, position} + {1'b0, span_bytes};
  assign end_head    = {2'b0, position} + join_sum;
  assign end_reach   = end_alone + {1'b0, reach};
  assign reach_bytes = span_bytes + reach;

  always_comb begin
    if (!joined) begin
      chunk_end   = end_alone;
      issue_bytes = span_bytes;
    end else if (join_whole) begin
      chunk_end   = end_head;
      issue_bytes = join_sum[4:0];
    end else if (reach_short) begin
      chunk_end   = end_reach;
      issue_bytes = reach_bytes;
    end else begin
      chunk_end   = {2'b01, position};
      issue_bytes = 5'd16;
    end
  end

  // A data word is reserved for each word the packer will send: one for a
  // chunk that completes a word, one for a marker, and one for the flush
  // of a partial word in a cycle with neither a chunk nor a hold. A
  // marker right behind a chunk that ends exactly on a word needs none,
  // because the packer sends the column end with that word.
  assign completes = chunk_end >= 6'd16;

  assign reserve = (issue_marker && !exact_end)
                || (issue_data && completes)
                || (!issue && credit_one && position != 4'd0);

  // Next span state
  // The span behind a column-end marker loads as the marker issues. A span
  // handed over from the queue input follows when nothing is queued: into
  // an idle scheduler, after a marker, or after the span in hand ends with
  // this issue, joined or not.
  logic load_direct;
  logic load_first;
  logic load_part;
  logic load_after;
  logic step;
  logic clear;
  logic ends_alone;
  logic ends_joined;

  assign ends_alone  = issue_data && span_last && !joined;
  assign ends_joined = issue_data && join_whole;
  assign load_direct = direct_valid && ((!span_valid && !head_valid[0])
                                     || (ends_alone && !head_valid[0])
                                     || ((ends_joined || issue_marker) && !head_valid[1]));
  assign load_first  = (!span_valid && next_span) || (ends_alone && next_span);
  assign load_part   = issue_data && join_part;
  assign load_after  = (ends_joined || issue_marker) && after_span;
  assign step        = issue_data && !span_last;
  assign clear       = issue_data && span_last && !load_first && !load_part && !load_after && !load_direct;
  assign direct_take = load_direct;

  always_comb begin
    if (load_after) begin
      pop_count = 2'd2;
    end else if (load_first || load_part || issue_marker || ends_joined) begin
      pop_count = 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (load_direct || load_first || load_part || load_after) begin
      span_valid <= 1'b1;
    end else if (clear) begin
      span_valid <= 1'b0;
    end
  end

  // Rest of the span, after a full piece or behind the joined bytes
  // Each way the join can end is summed in parallel, and the join test
  // only chooses.
  logic [4:0]  part_offset;
  logic [2:0]  next_bank;
  logic [7:0]  next_row;
  logic [2:0]  next_low;
  logic [14:0] next_left;
  logic [14:0] left_space;
  logic [14:0] left_one;
  logic [14:0] left_two;

  assign part_offset = {2'b0, head_low[0]} + space;
  assign left_space  = head_length[0] - {10'd0, space};
  assign left_one    = head_length[0] + {12'd0, head_low[0]} - 15'd8;
  assign left_two    = head_length[0] + {12'd0, head_low[0]} - 15'd16;

  always_comb begin
    if (!load_part) begin
      {next_row, next_bank} = advance(span_bank, span_row, 2'd2);
      next_low              = span_low;
      next_left             = span_left - 15'd16;
    end else if (reach_short && room_one) begin
      {next_row, next_bank} = advance(head_bank[0], head_row[0], 2'd1);
      next_low              = 3'd0;
      next_left             = left_one;
    end else if (reach_short) begin
      {next_row, next_bank} = advance(head_bank[0], head_row[0], 2'd2);
      next_low              = 3'd0;
      next_left             = left_two;
    end else begin
      {next_row, next_bank} = advance(head_bank[0], head_row[0], part_offset[4:3]);
      next_low              = part_offset[2:0];
      next_left             = left_space;
    end
  end

  always_ff @(posedge clk) begin
    if (load_direct) begin
      span_bank  <= direct_bank;
      span_row   <= direct_row;
      span_low   <= direct_low;
      span_left  <= direct_length;
      span_last  <= direct_single;
      span_bytes <= direct_single ? direct_length[4:0] : 5'd16;
    end else if (load_first || load_after) begin
      int item;
      item = load_after ? 1 : 0;
      span_bank  <= head_bank[item];
      span_row   <= head_row[item];
      span_low   <= head_low[item];
      span_left  <= head_length[item];
      span_last  <= head_single[item];
      span_bytes <= head_single[item] ? head_length[item][4:0] : 5'd16;
    end else if (load_part || step) begin
      span_bank  <= next_bank;
      span_row   <= next_row;
      span_low   <= next_low;
      span_left  <= next_left;
      span_last  <= next_left <= 15'd16;
      span_bytes <= next_left <= 15'd16 ? next_left[4:0] : 5'd16;
    end
  end

  // Output position and credits
  // Both outcomes of the reserve are formed from the returned credit,
  // and the reserve, late in the cycle, only chooses.
  logic [3:0] credit_kept;
  logic [3:0] credit_spent;

  assign credit_kept  = credit + 4'(credit_return);
  assign credit_spent = credit_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= 4'd0;
      exact_end  <= 1'b0;
      credit     <= 4'(CREDITS);
      credit_one <= 1'b1;
    end else begin
      position   <= issue_data ? chunk_end[3:0] : (hold ? position : 4'd0);
      exact_end  <= issue_data && chunk_end == 6'd16;
      credit     <= reserve ? credit_spent : credit_kept;
      credit_one <= reserve ? credit_kept >= 4'd2 : credit_kept >= 4'd1;
    end
  end

  // Chunk register
  // Each piece keeps its first word's bank and row, the row after it for
  // words past the last bank, its first byte and its last byte counted
  // from the first word.
  logic       chunk_first;
  logic       chunk_second;
  logic [3:0] chunk_second_position;
  logic [2:0] first_bank;
  logic [7:0] first_row;
  logic [7:0] first_row_next;
  logic [2:0] first_low;
  logic [4:0] first_high;
  logic [2:0] second_bank;
  logic [7:0] second_row;
  logic [7:0] second_row_next;
  logic [2:0] second_low;
  logic [4:0] second_high;
  logic       chunk_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid  <= 1'b0;
      chunk_first  <= 1'b0;
      chunk_second <= 1'b0;
    end else begin
      chunk_valid  <= issue || hold;
      chunk_first  <= issue_data;
      chunk_second <= issue_data && joined;
    end
  end

  sce_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (issue || hold),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_marker          <= issue_marker;
    chunk_position        <= position;
    chunk_bytes           <= issue_data ? issue_bytes : 5'd0;
    chunk_second_position <= position + span_bytes[3:0];
    first_bank            <= span_bank;
    first_row             <= span_row;
    first_row_next        <= span_row + 8'd1;
    first_low             <= span_low;
    first_high            <= span_reach - 5'd1;
    second_bank           <= head_bank[0];
    second_row            <= head_row[0];
    second_row_next       <= head_row[0] + 8'd1;
    second_low            <= head_low[0];
    second_high           <= join_whole ? 5'(head_end - 6'd1) : {2'b0, head_low[0]} + take - 5'd1;
  end

  // Word reads of the chunk
  // Word w of a piece lies w banks on from its first word. Its byte
  // count and position follow from the piece's first and last byte.
  logic [1:0]           piece_use;
  logic [1:0][2:0]      piece_bank;
  logic [1:0][7:0]      piece_row;
  logic [1:0][7:0]      piece_row_next;
  logic [1:0][2:0]      word_use;
  logic [1:0][2:0][2:0] word_start;
  logic [1:0][2:0][3:0] word_count;
  logic [1:0][2:0][3:0] word_position;

  always_comb begin
    for (int piece = 0; piece < 2; piece++) begin
      logic [2:0] low;
      logic [4:0] high;
      logic [3:0] base;
      piece_use[piece]      = piece == 0 ? chunk_first : chunk_second;
      piece_bank[piece]     = piece == 0 ? first_bank : second_bank;
      piece_row[piece]      = piece == 0 ? first_row : second_row;
      piece_row_next[piece] = piece == 0 ? first_row_next : second_row_next;
      low  = piece == 0 ? first_low : second_low;
      high = piece == 0 ? first_high : second_high;
      base = piece == 0 ? chunk_position : chunk_second_position;

      word_use[piece][0]      = piece_use[piece];
      word_start[piece][0]    = low;
      word_count[piece][0]    = (high[4:3] != 2'd0 ? 4'd7 : {1'b0, high[2:0]}) - {1'b0, low} + 4'd1;
      word_position[piece][0] = base;

      word_use[piece][1]      = piece_use[piece] && high[4:3] != 2'd0;
      word_start[piece][1]    = 3'd0;
      word_count[piece][1]    = high[4] ? 4'd8 : {1'b0, high[2:0]} + 4'd1;
      word_position[piece][1] = base + word_count[piece][0];

      word_use[piece][2]      = piece_use[piece] && high[4];
      word_start[piece][2]    = 3'd0;
      word_count[piece][2]    = {1'b0, high[2:0]} + 4'd1;
      word_position[piece][2] = word_position[piece][1] + 4'd8;
    end
  end

  // Bank commands
  // At most one read of a chunk falls on each bank, so the selection is a
  // plain AND-OR. A word that lies past the last bank reads the next row.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_valid[bank]    = 1'b0;
      read_row[bank]      = 8'd0;
      read_rotate[bank]   = 3'd0;
      read_position[bank] = 4'd0;
      read_count[bank]    = 4'd0;
      for (int piece = 0; piece < 2; piece++) begin
        logic [7:0] row;
        row = 3'(bank) < piece_bank[piece] ? piece_row_next[piece] : piece_row[piece];
        for (int word = 0; word < 3; word++) begin
          logic hit;
          hit = word_use[piece][word] && piece_bank[piece] == 3'((bank + BANKS - word) % BANKS);
          read_valid[bank]    = read_valid[bank] | hit;
          read_row[bank]      = read_row[bank] | ({8{hit}} & row);
          read_rotate[bank]   = read_rotate[bank] | ({3{hit}} & 3'(word_position[piece][word][2:0] - word_start[piece][word]));
          read_position[bank] = read_position[bank] | ({4{hit}} & word_position[piece][word]);
          read_count[bank]    = read_count[bank] | ({4{hit}} & word_count[piece][word]);
        end
      end
    end
  end

  assign busy = span_valid || chunk_valid;

endmodule
