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
  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_marker,
  input  logic [3:0][2:0]       head_low,
  input  logic [3:0][2:0]       head_bank,
  input  logic [3:0][7:0]       head_row,
  input  logic [3:0][14:0]      head_length,
  input  logic [3:0]            head_single,
  input  logic [3:0]            head_outside,
  output logic [2:0]            pop_count,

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

  // Heads that a chunk may join behind the span in hand, and pieces of
  // a chunk: the span in hand's piece and one for each head joined
  localparam int JOINS  = 3;
  localparam int PIECES = JOINS + 1;

  // Current span
  // The span in hand is read 16 bytes a cycle from its next byte, which
  // sits at byte low of the word at bank and row. Such a piece reads up
  // to three words, in three banks in a row.
  logic        span_valid;
  logic [2:0]  span_bank;
  logic [7:0]  span_row;
  logic [2:0]  span_low;
  logic [14:0] span_left;
  logic        span_last;
  logic [4:0]  span_bytes;
  logic [4:0]  span_reach;
  logic [1:0]  span_words;

  assign span_reach = {2'b0, span_low} + span_bytes;
  assign span_words = span_reach > 5'd16 ? 2'd3 : (span_reach > 5'd8 ? 2'd2 : 2'd1);

  logic [3:0] position;
  logic [3:0] credit;
  logic       credit_one;

  // Join test
  // The last piece of the span in hand leaves space for the spans behind
  // it. Head spans are joined whole while their bytes fit in 16 and their
  // words lie in banks after those of the pieces before them, up to one
  // turn of the banks from the span in hand, so that every bank is read
  // once. The first head that is not joined whole gives its first bytes
  // up to the space left, as far as the banks reach, and goes on from the
  // byte after them. The tests of each head are formed side by side; the
  // chain only ANDs them.
  logic [JOINS-1:0]      candidate;
  logic [JOINS:0][4:0]   head_bytes;
  logic [JOINS-1:0][5:0] head_end;
  logic [JOINS-1:0][1:0] head_words;
  logic [JOINS-1:0][2:0] distance;
  logic [JOINS:0][5:0]   before_bytes;
  logic [JOINS:0][3:0]   before_end;
  logic [JOINS-1:0]      room;
  logic [JOINS-1:0]      fits;
  logic [JOINS-1:0]      joined;
  logic [JOINS-1:0]      whole;
  logic [JOINS-1:0]      part;
  logic [JOINS-1:0][4:0] space;
  logic [JOINS-1:0][4:0] reach;
  logic [JOINS-1:0]      reach_short;
  logic [JOINS-1:0][4:0] take;
  logic                  join_base;
  logic [2:0]            base_bank;

  // With no span in hand the chunk starts at the first head, as a piece
  // of no bytes in its bank.
  assign join_base = credit_one && (!span_valid || span_last);
  assign base_bank = span_valid ? span_bank : head_bank[0];

  always_comb begin
    before_bytes[0] = span_valid ? {1'b0, span_bytes} : 6'd0;
    before_end[0]   = span_valid ? {2'b0, span_words} : 4'd0;
    for (int head = 0; head < JOINS; head++) begin
      logic [3:0] left_banks;
      candidate[head]  = head_valid[head] && !head_marker[head] && !head_outside[head];
      head_bytes[head] = head_single[head] ? head_length[head][4:0] : 5'd16;
      head_end[head]   = {3'b0, head_low[head]} + {1'b0, head_length[head][4:0]};
      head_words[head] = head_end[head] > 6'd16 ? 2'd3 : (head_end[head] > 6'd8 ? 2'd2 : 2'd1);
      distance[head]   = 3'((4'(head_bank[head]) + 4'(BANKS) - 4'(base_bank)) % 4'(BANKS));
      left_banks       = 4'(BANKS) - {1'b0, distance[head]};
      room[head]       = {1'b0, distance[head]} >= before_end[head];
      space[head]      = 5'(6'd16 - before_bytes[head]);
      if (left_banks == 4'd1) begin
        reach[head] = 5'd8 - {2'b0, head_low[head]};
      end else if (left_banks == 4'd2) begin
        reach[head] = 5'd16 - {2'b0, head_low[head]};
      end else begin
        reach[head] = 5'd16;
      end
      reach_short[head] = reach[head] < space[head];
      take[head]        = reach_short[head] ? reach[head] : space[head];
      fits[head]        = head_single[head]
                       && before_bytes[head] + {1'b0, head_bytes[head]} <= 6'd16
                       && {1'b0, distance[head]} + {2'b0, head_words[head]} <= 4'(BANKS);
      before_bytes[head + 1] = before_bytes[head] + {1'b0, head_bytes[head]};
      before_end[head + 1]   = {1'b0, distance[head]} + {2'b0, head_words[head]};
    end
    for (int head = 0; head < JOINS; head++) begin
      logic chain;
      chain        = head == 0 ? join_base : whole[head - 1];
      joined[head] = chain && candidate[head] && room[head] && before_bytes[head] < 6'd16;
      whole[head]  = joined[head] && fits[head];
      part[head]   = joined[head] && !fits[head];
    end
  end

  // The head that follows the chunk: the first head not joined whole. It
  // either gives the chunk its first bytes or loads as the next span.
  logic [JOINS:0] follow;
  logic           any_part;

  always_comb begin
    for (int head = 0; head <= JOINS; head++) begin
      follow[head] = (head == 0 || whole[head - 1]) && (head == JOINS || !whole[head]);
    end
  end

  assign any_part = |part;

  // Issue
  logic       issue_marker;
  logic       issue_data;
  logic       issue;
  logic [4:0] issue_bytes;
  logic       hold;
  logic       reserve;
  logic       exact_end;
  logic [5:0] chunk_end;
  logic       completes;

  // A chunk completes one word at most, so one credit lets it go. With
  // no credit left, a word in progress is held by an empty chunk at its
  // position, so that the packer neither sends it short nor flushes it
  // without a credit.
  assign issue_marker = !span_valid && head_valid[0] && head_marker[0] && (credit_one || exact_end);
  assign issue_data   = credit_one && (span_valid || candidate[0]);
  assign issue        = issue_marker || issue_data;
  assign hold         = !issue && !credit_one && position != 4'd0;

  // Chunk end
  // The chunk's byte count is that of its whole pieces, and where a head
  // gives part of itself, either the bytes up to the banks' reach or the
  // whole space.
  always_comb begin
    issue_bytes = before_bytes[0][4:0];
    for (int head = 0; head < JOINS; head++) begin
      if (whole[head]) begin
        issue_bytes = before_bytes[head + 1][4:0];
      end
      if (part[head]) begin
        issue_bytes = reach_short[head] ? 5'(before_bytes[head] + {1'b0, reach[head]}) : 5'd16;
      end
    end
  end

  assign chunk_end = {2'b0, position} + {1'b0, issue_bytes};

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
  // The span behind a column-end marker loads as the marker issues, and
  // the head that follows a chunk loads as the span in hand ends, unless
  // it gave its first bytes to the chunk and goes on from the byte after
  // them. A span outside the buffer is taken from the head alone, in a
  // cycle with no span in hand.
  logic           ends;
  logic           skip;
  logic [JOINS:0] next_select;
  logic           next_span;
  logic           load_next;
  logic           load_part;
  logic           step;
  logic           clear;

  assign ends = issue_data && (!span_valid || span_last);
  assign skip = !span_valid && head_valid[0] && head_outside[0];

  always_comb begin
    if (!span_valid && head_marker[0]) begin
      next_select = 4'b0010;
    end else begin
      next_select = follow;
    end
  end

  always_comb begin
    next_span = 1'b0;
    for (int item = 0; item <= JOINS; item++) begin
      next_span = next_span | (next_select[item] && head_valid[item] && !head_marker[item] && !head_outside[item]);
    end
  end

  assign load_part = issue_data && any_part;
  assign load_next = next_span && ((ends && !any_part) || issue_marker);
  assign step      = issue_data && span_valid && !span_last;
  assign clear     = ends && !load_next && !load_part;

  // Entries taken: those joined whole, the marker or the span outside
  // the buffer, and the following head when it loads or gives bytes
  always_comb begin
    pop_count = 3'd0;
    if (issue_marker || skip) begin
      pop_count = 3'd1 + 3'(load_next);
    end else if (ends) begin
      for (int item = 0; item <= JOINS; item++) begin
        if (follow[item]) begin
          pop_count = 3'(item) + 3'(load_next || load_part);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (load_next || load_part) begin
      span_valid <= 1'b1;
    end else if (clear) begin
      span_valid <= 1'b0;
    end
  end

  // The following head's fields
  logic [2:0]  follow_bank;
  logic [7:0]  follow_row;
  logic [2:0]  follow_low;
  logic [14:0] follow_length;
  logic        follow_single;
  logic [4:0]  follow_space;
  logic [4:0]  follow_reach;
  logic        follow_short;
  logic [2:0]  follow_distance;

  always_comb begin
    follow_bank     = '0;
    follow_row      = '0;
    follow_low      = '0;
    follow_length   = '0;
    follow_single   = '0;
    follow_space    = '0;
    follow_reach    = '0;
    follow_short    = '0;
    follow_distance = '0;
    for (int item = 0; item <= JOINS; item++) begin
      if (next_select[item]) begin
        follow_bank   = follow_bank | head_bank[item];
        follow_row    = follow_row | head_row[item];
        follow_low    = follow_low | head_low[item];
        follow_length = follow_length | head_length[item];
        follow_single = follow_single | head_single[item];
        if (item < JOINS) begin
          follow_space    = follow_space | space[item];
          follow_reach    = follow_reach | reach[item];
          follow_short    = follow_short | reach_short[item];
          follow_distance = follow_distance | distance[item];
        end
      end
    end
  end

  // Rest of the span, after a full piece or behind the bytes it gave
  logic [4:0]  part_offset;
  logic [2:0]  next_bank;
  logic [7:0]  next_row;
  logic [2:0]  next_low;
  logic [14:0] next_left;
  logic        room_one;

  assign part_offset = {2'b0, follow_low} + follow_space;
  assign room_one    = 4'(follow_distance) == 4'(BANKS - 1);

  always_comb begin
    if (!load_part) begin
      {next_row, next_bank} = advance(span_bank, span_row, 2'd2);
      next_low              = span_low;
      next_left             = span_left - 15'd16;
    end else if (follow_short && room_one) begin
      {next_row, next_bank} = advance(follow_bank, follow_row, 2'd1);
      next_low              = 3'd0;
      next_left             = follow_length + {12'd0, follow_low} - 15'd8;
    end else if (follow_short) begin
      {next_row, next_bank} = advance(follow_bank, follow_row, 2'd2);
      next_low              = 3'd0;
      next_left             = follow_length + {12'd0, follow_low} - 15'd16;
    end else begin
      {next_row, next_bank} = advance(follow_bank, follow_row, part_offset[4:3]);
      next_low              = part_offset[2:0];
      next_left             = follow_length - {10'd0, follow_space};
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      span_bank  <= follow_bank;
      span_row   <= follow_row;
      span_low   <= follow_low;
      span_left  <= follow_length;
      span_last  <= follow_single;
      span_bytes <= follow_single ? follow_length[4:0] : 5'd16;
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
  // words past the last bank, its first byte, its last byte counted from
  // the first word, and its place in the output word.
  logic [PIECES-1:0]      piece_use;
  logic [PIECES-1:0][2:0] piece_bank;
  logic [PIECES-1:0][7:0] piece_row;
  logic [PIECES-1:0][7:0] piece_row_next;
  logic [PIECES-1:0][2:0] piece_low;
  logic [PIECES-1:0][4:0] piece_high;
  logic [PIECES-1:0][3:0] piece_base;
  logic                   chunk_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      piece_use   <= '0;
    end else begin
      chunk_valid  <= issue || hold;
      piece_use[0] <= issue_data && span_valid;
      for (int head = 0; head < JOINS; head++) begin
        piece_use[head + 1] <= issue_data && joined[head];
      end
    end
  end

  sce_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (issue || hold),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_marker      <= issue_marker;
    chunk_position    <= position;
    chunk_bytes       <= issue_data ? issue_bytes : 5'd0;
    piece_bank[0]     <= span_bank;
    piece_row[0]      <= span_row;
    piece_row_next[0] <= span_row + 8'd1;
    piece_low[0]      <= span_low;
    piece_high[0]     <= span_reach - 5'd1;
    piece_base[0]     <= position;
    for (int head = 0; head < JOINS; head++) begin
      piece_bank[head + 1]     <= head_bank[head];
      piece_row[head + 1]      <= head_row[head];
      piece_row_next[head + 1] <= head_row[head] + 8'd1;
      piece_low[head + 1]      <= head_low[head];
      piece_high[head + 1]     <= fits[head] ? 5'(head_end[head] - 6'd1)
                                             : {2'b0, head_low[head]} + take[head] - 5'd1;
      piece_base[head + 1]     <= position + before_bytes[head][3:0];
    end
  end

  // Word reads of the chunk
  // Word w of a piece lies w banks on from its first word. Its byte
  // count and position follow from the piece's first and last byte.
  logic [PIECES-1:0][2:0]      word_use;
  logic [PIECES-1:0][2:0][2:0] word_start;
  logic [PIECES-1:0][2:0][3:0] word_count;
  logic [PIECES-1:0][2:0][3:0] word_position;

  always_comb begin
    for (int piece = 0; piece < PIECES; piece++) begin
      logic [2:0] low;
      logic [4:0] high;
      low  = piece_low[piece];
      high = piece_high[piece];

      word_use[piece][0]      = piece_use[piece];
      word_start[piece][0]    = low;
      word_count[piece][0]    = (high[4:3] != 2'd0 ? 4'd7 : {1'b0, high[2:0]}) - {1'b0, low} + 4'd1;
      word_position[piece][0] = piece_base[piece];

      word_use[piece][1]      = piece_use[piece] && high[4:3] != 2'd0;
      word_start[piece][1]    = 3'd0;
      word_count[piece][1]    = high[4] ? 4'd8 : {1'b0, high[2:0]} + 4'd1;
      word_position[piece][1] = piece_base[piece] + word_count[piece][0];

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
      for (int piece = 0; piece < PIECES; piece++) begin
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
