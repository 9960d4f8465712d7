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
  input  logic [1:0][3:0]       head_end_low,
  input  logic [1:0][9:0]       head_windows,
  input  logic [1:0][2:0]       head_lead_bank,
  input  logic [1:0][7:0]       head_lead_row,
  input  logic [1:0][2:0]       head_trail_bank,
  input  logic [1:0][7:0]       head_trail_row,
  input  logic [1:0]            head_single,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            head_two,
  input  logic [1:0][3:0]       head_lead_bytes,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0][4:0]       head_first_bytes,
  input  logic [1:0]            head_first_trail,
  output logic [1:0]            pop_count,

  // Span handed over while idle
  input  logic                  direct_valid,
  input  logic [2:0]            direct_low,
  input  logic [3:0]            direct_end_low,
  input  logic [9:0]            direct_windows,
  input  logic [2:0]            direct_lead_bank,
  input  logic [7:0]            direct_lead_row,
  input  logic [2:0]            direct_trail_bank,
  input  logic [7:0]            direct_trail_row,
  input  logic                  direct_single,
  input  logic [4:0]            direct_first_bytes,
  input  logic                  direct_first_trail,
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

  // Two words on from a bank and row
  function automatic logic [10:0] step_two(input logic [2:0] bank, input logic [7:0] row);
    logic [3:0] sum;
    sum = {1'b0, bank} + 4'd2;
    if (sum >= 4'(BANKS)) begin
      return {row + 8'd1, 3'(sum - 4'(BANKS))};
    end
    return {row, sum[2:0]};
  endfunction

  // Current span
  // The span in progress is read in 16-byte windows from its first word.
  // A window holds a lead and a trail word, which always sit in two
  // different banks. The lead word is always read.
  logic       span_valid;
  logic [2:0] span_lead_bank;
  logic [7:0] span_lead_row;
  logic [2:0] span_trail_bank;
  logic [7:0] span_trail_row;
  logic [2:0] span_low;
  logic [3:0] span_end_low;
  logic [9:0] span_left;
  logic       span_last;
  logic [4:0] span_bytes;
  logic       span_trail;

  logic [3:0] position;
  logic [3:0] credit;
  logic       credit_one;

  // Join test
  // The last window of the current span shares a cycle with the first
  // window of the next span when their bytes fit in 16 and their banks
  // differ. When only the next span's lead word fits, that word goes
  // alone and the next span goes on from its trail word.
  logic next_span;
  logic after_span;
  logic join_base;
  logic fits_whole;
  logic fits_lead;
  logic clash_lead;
  logic clash_trail;
  logic join_whole;
  logic join_lead;

  assign next_span  = head_valid[0] && !head_marker[0];
  assign after_span = head_valid[1] && !head_marker[1];
  assign join_base  = span_valid && span_last && next_span && credit_one;
  assign fits_whole = {1'b0, span_bytes} + {1'b0, head_first_bytes[0]} <= 6'd16;
  assign fits_lead  = {1'b0, span_bytes} + {2'b0, head_lead_bytes[0]} <= 6'd16;

  assign clash_lead = span_lead_bank == head_lead_bank[0]
                   || (span_trail && span_trail_bank == head_lead_bank[0]);

  assign clash_trail = head_first_trail[0]
                    && (span_lead_bank == head_trail_bank[0]
                    || (span_trail && span_trail_bank == head_trail_bank[0]));

  assign join_whole = join_base && fits_whole && !clash_lead && !clash_trail;
  assign join_lead  = join_base && !join_whole && head_first_trail[0] && fits_lead && !clash_lead;

  // Issue
  logic       issue_marker;
  logic       issue_data;
  logic       issue;
  logic [4:0] join_bytes;
  logic [4:0] issue_bytes;
  logic [4:0] position_sum;
  logic       hold;
  logic       reserve;
  logic       exact_end;
  logic [5:0] end_alone;
  logic [5:0] end_whole;
  logic [5:0] end_lead;
  logic       completes;

  // A chunk completes one word at most, so one credit lets it go. With
  // no credit left, a word in progress is held by an empty chunk at its
  // position, so that the packer neither sends it short nor flushes it
  // without a credit.
  assign issue_marker = !span_valid && head_valid[0] && head_marker[0] && (credit_one || exact_end);
  assign issue_data   = span_valid && credit_one;
  assign issue        = issue_marker || issue_data;
  assign hold         = !issue && !credit_one && position != 4'd0;
  assign join_bytes   = join_whole ? head_first_bytes[0] : (join_lead ? {1'b0, head_lead_bytes[0]} : 5'd0);
  assign issue_bytes  = span_bytes + join_bytes;
  assign position_sum = {1'b0, position} + issue_bytes;

  // A data word is reserved for each word the packer will send: one for a
  // chunk that completes a word, one for a marker, and one for the flush
  // of a partial word in a cycle with neither a chunk nor a hold. A
  // marker right behind a chunk that ends exactly on a word needs none,
  // because the packer sends the column end with that word. The word end
  // is summed for each join outcome beside the join test, which then
  // only chooses, to keep the credit path short.
  assign end_alone = {2'b0, position} + {1'b0, span_bytes};
  assign end_whole = end_alone + {1'b0, head_first_bytes[0]};
  assign end_lead  = end_alone + {2'b0, head_lead_bytes[0]};
  assign completes = join_whole ? end_whole >= 6'd16 : (join_lead ? end_lead >= 6'd16 : end_alone >= 6'd16);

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
  logic load_second;
  logic load_shift;
  logic load_after;
  logic step;
  logic clear;
  logic ends_alone;
  logic ends_joined;

  assign ends_alone  = issue_data && span_last && !join_whole && !join_lead;
  assign ends_joined = issue_data && join_whole && head_single[0];
  assign load_direct = direct_valid && ((!span_valid && !head_valid[0])
                                     || (ends_alone && !head_valid[0])
                                     || ((ends_joined || issue_marker) && !head_valid[1]));
  assign load_first  = (!span_valid && next_span) || (ends_alone && next_span);
  assign load_second = issue_data && join_whole && !head_single[0];
  assign load_shift  = issue_data && join_lead;
  assign load_after  = (ends_joined || issue_marker) && after_span;
  assign step        = issue_data && !span_last;
  assign clear       = issue_data && span_last && !load_first && !load_second && !load_shift && !load_after && !load_direct;
  assign direct_take = load_direct;

  always_comb begin
    if (load_after) begin
      pop_count = 2'd2;
    end else if (load_first || load_second || load_shift || issue_marker || (issue_data && join_whole)) begin
      pop_count = 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (load_direct || load_first || load_second || load_shift || load_after) begin
      span_valid <= 1'b1;
    end else if (clear) begin
      span_valid <= 1'b0;
    end
  end

  // Window of a span after the one in hand, from the lead bank and row
  // of the window before it
  logic [2:0] next_low;
  logic [3:0] next_end_low;
  logic [9:0] next_left;
  logic       next_last;
  logic [2:0] next_lead_bank;
  logic [7:0] next_lead_row;
  logic [2:0] next_trail_bank;
  logic [7:0] next_trail_row;

  always_comb begin
    next_low = 3'd0;
    if (load_second) begin
      next_end_low                      = head_end_low[0];
      next_left                         = head_windows[0] - 10'd1;
      next_last                         = head_two[0];
      {next_lead_row, next_lead_bank}   = step_two(head_lead_bank[0], head_lead_row[0]);
      {next_trail_row, next_trail_bank} = step_two(head_trail_bank[0], head_trail_row[0]);
    end else if (load_shift) begin
      next_end_low                      = {~head_end_low[0][3], head_end_low[0][2:0]};
      next_left                         = head_end_low[0][3] ? head_windows[0] : head_windows[0] - 10'd1;
      next_last                         = head_end_low[0][3] ? head_single[0] : head_two[0];
      next_lead_bank                    = head_trail_bank[0];
      next_lead_row                     = head_trail_row[0];
      {next_trail_row, next_trail_bank} = step_two(head_lead_bank[0], head_lead_row[0]);
    end else begin
      next_end_low                      = span_end_low;
      next_left                         = span_left - 10'd1;
      next_last                         = span_left == 10'd1;
      {next_lead_row, next_lead_bank}   = step_two(span_lead_bank, span_lead_row);
      {next_trail_row, next_trail_bank} = step_two(span_trail_bank, span_trail_row);
    end
  end

  always_ff @(posedge clk) begin
    if (load_direct) begin
      span_lead_bank  <= direct_lead_bank;
      span_lead_row   <= direct_lead_row;
      span_trail_bank <= direct_trail_bank;
      span_trail_row  <= direct_trail_row;
      span_low        <= direct_low;
      span_end_low    <= direct_end_low;
      span_left       <= direct_windows;
      span_last       <= direct_single;
      span_bytes      <= direct_first_bytes;
      span_trail      <= direct_first_trail;
    end else if (load_first || load_after) begin
      int item;
      item = load_after ? 1 : 0;
      span_lead_bank  <= head_lead_bank[item];
      span_lead_row   <= head_lead_row[item];
      span_trail_bank <= head_trail_bank[item];
      span_trail_row  <= head_trail_row[item];
      span_low        <= head_low[item];
      span_end_low    <= head_end_low[item];
      span_left       <= head_windows[item];
      span_last       <= head_single[item];
      span_bytes      <= head_first_bytes[item];
      span_trail      <= head_first_trail[item];
    end else if (load_second || load_shift || step) begin
      span_lead_bank  <= next_lead_bank;
      span_lead_row   <= next_lead_row;
      span_trail_bank <= next_trail_bank;
      span_trail_row  <= next_trail_row;
      span_low        <= next_low;
      span_end_low    <= next_end_low;
      span_left       <= next_left;
      span_last       <= next_last;
      span_bytes      <= next_last ? {1'b0, next_end_low} + 5'd1 : 5'd16;
      span_trail      <= !next_last || next_end_low[3];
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
      position   <= issue_data ? position_sum[3:0] : (hold ? position : 4'd0);
      exact_end  <= issue_data && position_sum == 5'd16;
      credit     <= reserve ? credit_spent : credit_kept;
      credit_one <= reserve ? credit_kept >= 4'd2 : credit_kept >= 4'd1;
    end
  end

  // Chunk register
  logic       chunk_first;
  logic       chunk_second;
  logic [3:0] chunk_second_position;
  logic [2:0] first_lead_bank;
  logic [7:0] first_lead_row;
  logic [2:0] first_trail_bank;
  logic [7:0] first_trail_row;
  logic [2:0] first_low;
  logic [3:0] first_high;
  logic [2:0] second_lead_bank;
  logic [7:0] second_lead_row;
  logic [2:0] second_trail_bank;
  logic [7:0] second_trail_row;
  logic [2:0] second_low;
  logic [3:0] second_high;
  logic       chunk_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid  <= 1'b0;
      chunk_first  <= 1'b0;
      chunk_second <= 1'b0;
    end else begin
      chunk_valid  <= issue || hold;
      chunk_first  <= issue_data;
      chunk_second <= issue_data && (join_whole || join_lead);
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
    first_lead_bank       <= span_lead_bank;
    first_lead_row        <= span_lead_row;
    first_trail_bank      <= span_trail_bank;
    first_trail_row       <= span_trail_row;
    first_low             <= span_low;
    first_high            <= span_last ? span_end_low : 4'd15;
    second_lead_bank      <= head_lead_bank[0];
    second_lead_row       <= head_lead_row[0];
    second_trail_bank     <= head_trail_bank[0];
    second_trail_row      <= head_trail_row[0];
    second_low            <= head_low[0];
    second_high           <= join_lead ? 4'd7 : (head_single[0] ? head_end_low[0] : 4'd15);
  end

  // Word reads of the chunk
  // Reads 0 and 1 are the lead and trail word of the first piece, reads 2
  // and 3 those of the second piece.
  logic [3:0]      word_use;
  logic [3:0][2:0] word_bank;
  logic [3:0][7:0] word_row;
  logic [3:0][2:0] word_start;
  logic [3:0][3:0] word_count;
  logic [3:0][3:0] word_position;

  always_comb begin
    for (int piece = 0; piece < 2; piece++) begin
      logic       valid;
      logic [2:0] low;
      logic [3:0] high;
      logic [3:0] base;
      logic [2:0] lead_end;
      valid    = piece == 0 ? chunk_first : chunk_second;
      low      = piece == 0 ? first_low : second_low;
      high     = piece == 0 ? first_high : second_high;
      base     = piece == 0 ? chunk_position : chunk_second_position;
      lead_end = high[3] ? 3'd7 : high[2:0];

      word_use[2*piece]      = valid;
      word_start[2*piece]    = low;
      word_count[2*piece]    = {1'b0, lead_end} - {1'b0, low} + 4'd1;
      word_position[2*piece] = base;

      word_use[2*piece+1]      = valid && high[3];
      word_start[2*piece+1]    = 3'd0;
      word_count[2*piece+1]    = {1'b0, high[2:0]} + 4'd1;
      word_position[2*piece+1] = base + word_count[2*piece];
    end
    word_bank[0] = first_lead_bank;
    word_row[0]  = first_lead_row;
    word_bank[1] = first_trail_bank;
    word_row[1]  = first_trail_row;
    word_bank[2] = second_lead_bank;
    word_row[2]  = second_lead_row;
    word_bank[3] = second_trail_bank;
    word_row[3]  = second_trail_row;
  end

  // Bank commands
  // At most one read of a chunk falls on each bank, so the selection is a
  // plain AND-OR.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_valid[bank]    = 1'b0;
      read_row[bank]      = 8'd0;
      read_rotate[bank]   = 3'd0;
      read_position[bank] = 4'd0;
      read_count[bank]    = 4'd0;
      for (int word = 0; word < 4; word++) begin
        logic hit;
        hit = word_use[word] && word_bank[word] == 3'(bank);
        read_valid[bank]    = read_valid[bank] | hit;
        read_row[bank]      = read_row[bank] | ({8{hit}} & word_row[word]);
        read_rotate[bank]   = read_rotate[bank] | ({3{hit}} & 3'(word_position[word][2:0] - word_start[word]));
        read_position[bank] = read_position[bank] | ({4{hit}} & word_position[word]);
        read_count[bank]    = read_count[bank] | ({4{hit}} & word_count[word]);
      end
    end
  end

  assign busy = span_valid || chunk_valid;

endmodule
