// ---------------------------------------------------------------------
// lane_egress.sv  Offsets words, word order and the egress port
// ---------------------------------------------------------------------
module lane_egress #(
  parameter int DATA_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic [31:0]  column_base,

  // Data words
  input  logic         data_push,
  input  logic [127:0] data_word,
  input  logic [4:0]   data_bytes,
  input  logic         data_column_end,
  output logic         data_pop,

  // Offsets
  input  logic         offsets_valid,
  input  logic         offsets_take,
  input  logic [1:0]   offsets_count,
  input  logic [31:0]  offsets_a,
  input  logic [31:0]  offsets_b,
  input  logic         offsets_column_end,
  input  logic         offsets_error,
  output logic [1:0]   offsets_state,
  output logic [1:0]   offsets_state_next,
  output logic         offsets_word_take,

  // Egress port
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_kind,
  output logic         out_last,
  output logic         out_error,
  output logic [4:0]   out_bytes,
  output logic [127:0] out_data,

  output logic         busy
);

  localparam int POINTER_WIDTH = $clog2(DATA_DEPTH);

  // ===================================================================
  // Data word queue
  // ===================================================================
  logic [DATA_DEPTH-1:0][127:0] queue_word;
  logic [DATA_DEPTH-1:0][4:0]   queue_bytes;
  logic [DATA_DEPTH-1:0]        queue_end;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [POINTER_WIDTH:0]       count;
  logic                         queue_filled;
  logic                         head_present;
  logic [127:0]                 head_word;
  logic [4:0]                   head_bytes;
  logic                         head_end;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DATA_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // A word that arrives at an empty queue may leave in the same cycle
  // without being stored.
  logic queue_write;
  logic queue_read;

  assign queue_write = data_push && !(!queue_filled && data_pop);
  assign queue_read  = queue_filled && data_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (queue_read) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + (POINTER_WIDTH+1)'(queue_write) - (POINTER_WIDTH+1)'(queue_read);
    end
  end

  for (genvar index = 0; index < DATA_DEPTH; index++) begin : g_entry
    logic entry_clock;

    sce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [127:0] stored_word;
    logic [4:0]   stored_bytes;
    logic         stored_end;

    always_ff @(posedge entry_clock) begin
      stored_word  <= data_word;
      stored_bytes <= data_bytes;
      stored_end   <= data_column_end;
    end

    assign queue_word[index]  = stored_word;
    assign queue_bytes[index] = stored_bytes;
    assign queue_end[index]   = stored_end;
  end

  assign queue_filled = count != '0;
  assign head_present = queue_filled || data_push;

  always_comb begin
    head_word  = '0;
    head_bytes = '0;
    head_end   = 1'b0;
    for (int index = 0; index < DATA_DEPTH; index++) begin
      logic hit;
      hit        = queue_filled && read_pointer == POINTER_WIDTH'(index);
      head_word  = head_word | ({128{hit}} & queue_word[index]);
      head_bytes = head_bytes | ({5{hit}} & queue_bytes[index]);
      head_end   = head_end | (hit && queue_end[index]);
    end
    if (!queue_filled) begin
      head_word  = data_word;
      head_bytes = data_bytes;
      head_end   = data_column_end;
    end
  end

  // ===================================================================
  // Offsets words
  // ===================================================================
  // Entry 0 of a column is COLUMN_BASE. It is taken from the register
  // while the partial word is fresh, because a configuration write may
  // arrive between columns. A full word stays in the partial registers
  // until a further entry or the column end arrives, so that the last
  // word of a column is never empty. The word register may load in the
  // cycle in which the port takes its word, so a column's last word
  // follows the word before it without a gap.
  logic [3:0][31:0] partial;
  logic [2:0]       partial_count;
  logic             fresh;
  logic             column_error;
  logic             pending_last;
  logic             word_valid;
  logic [127:0]     word_data;
  logic [2:0]       word_count;
  logic             word_last;
  logic             word_error;

  logic             consume;
  logic             flush;
  logic [5:0][31:0] entry;
  logic [2:0]       total;
  logic             word_load;
  logic [127:0]     load_data;
  logic [2:0]       load_count;
  logic             load_last;
  logic             load_error;
  logic [3:0][31:0] partial_next;
  logic [2:0]       partial_count_next;
  logic             word_pop;
  logic             word_valid_next;
  logic             pending_last_next;

  assign consume = offsets_valid && offsets_take;
  assign flush   = pending_last && (!word_valid || word_pop);
  assign total   = partial_count + 3'(offsets_count);

  always_comb begin
    logic [31:0] first;
    first = fresh ? column_base : partial[0];
    case (partial_count)
      3'd1:    entry = {32'd0, 32'd0, 32'd0, offsets_b, offsets_a, first};
      3'd2:    entry = {32'd0, 32'd0, offsets_b, offsets_a, partial[1], first};
      3'd3:    entry = {32'd0, offsets_b, offsets_a, partial[2], partial[1], first};
      default: entry = {offsets_b, offsets_a, partial[3], partial[2], partial[1], first};
    endcase
  end

  always_comb begin
    word_load          = 1'b0;
    load_data          = {entry[3], entry[2], entry[1], entry[0]};
    load_count         = 3'd4;
    load_last          = 1'b0;
    load_error         = 1'b0;
    partial_next       = {entry[3], entry[2], entry[1], entry[0]};
    partial_count_next = partial_count;
    pending_last_next  = pending_last;
    if (flush) begin
      word_load          = 1'b1;
      load_data          = {partial[3], partial[2], partial[1], partial[0]};
      load_count         = partial_count;
      load_last          = 1'b1;
      load_error         = column_error;
      partial_count_next = 3'd1;
      pending_last_next  = 1'b0;
    end else if (consume) begin
      if (total > 3'd4) begin
        word_load          = 1'b1;
        partial_next       = {32'd0, 32'd0, entry[5], entry[4]};
        partial_count_next = total - 3'd4;
        pending_last_next  = offsets_column_end;
      end else if (offsets_column_end) begin
        word_load          = 1'b1;
        load_count         = total;
        load_last          = 1'b1;
        load_error         = column_error || offsets_error;
        partial_count_next = 3'd1;
      end else begin
        partial_count_next = total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_count <= 3'd1;
      fresh         <= 1'b1;
      column_error  <= 1'b0;
      pending_last  <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      partial_count <= partial_count_next;
      pending_last  <= pending_last_next;
      word_valid    <= word_valid_next;
      if (flush || (consume && offsets_column_end && total <= 3'd4)) begin
        fresh        <= 1'b1;
        column_error <= 1'b0;
      end else if (consume) begin
        fresh        <= 1'b0;
        column_error <= column_error || offsets_error;
      end
    end
  end

  logic partial_clock;
  logic word_clock;

  sce_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= partial_next;
  end

  sce_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data  <= load_data;
    word_count <= load_count;
    word_last  <= load_last;
    word_error <= load_error;
  end

  // Offsets state for the prefix sum
  assign word_valid_next    = (word_valid && !word_pop) || word_load;
  assign offsets_state      = {pending_last, word_valid};
  assign offsets_state_next = {pending_last_next, word_valid_next};
  assign offsets_word_take  = word_pop;

  // ===================================================================
  // Word order
  // ===================================================================
  // The last offsets word of a column waits until the column's data is
  // complete, and data words of the next column wait behind it.
  logic         data_done;
  logic         offsets_ready;
  logic         data_ready;
  logic         marker_pop;
  logic         room;
  logic         load;
  logic         load_offsets;
  logic         next_kind;
  logic         next_last;
  logic         next_error;
  logic [4:0]   next_bytes;
  logic [127:0] next_data;

  assign offsets_ready = word_valid && (!word_last || data_done);
  assign data_ready    = head_present && !data_done && head_bytes != 5'd0;
  assign marker_pop    = head_present && !data_done && head_bytes == 5'd0;
  assign load          = room && (offsets_ready || data_ready);
  assign load_offsets  = offsets_ready;
  assign word_pop      = load && load_offsets;
  assign data_pop      = (load && !load_offsets) || marker_pop;

  assign next_kind  = load_offsets;
  assign next_last  = load_offsets && word_last;
  assign next_error = load_offsets && word_last && word_error;
  assign next_bytes = load_offsets ? {word_count, 2'b00} : head_bytes;
  assign next_data  = load_offsets ? word_data : head_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_done <= 1'b0;
    end else if (data_done) begin
      data_done <= !(word_pop && word_last);
    end else begin
      data_done <= (data_pop && head_end);
    end
  end

  // ===================================================================
  // Egress registers
  // ===================================================================
  // Two words stand at the port: the one presented and one behind it.
  // Everything ahead of them sees only whether the second is free, and
  // out_ready reaches no more than the load enables of these registers.
  logic         second_valid;
  logic         second_kind;
  logic         second_last;
  logic         second_error;
  logic [4:0]   second_bytes;
  logic [127:0] second_data;
  logic         out_move;
  logic         out_enable;
  logic         second_enable;
  logic         out_clock;
  logic         second_clock;

  assign room          = !second_valid;
  assign out_move      = out_valid && out_ready;
  assign out_enable    = out_move || (!out_valid && load);
  assign second_enable = load && out_valid && (!out_ready || second_valid);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_enable) begin
      out_valid <= second_valid || load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      out_kind     <= 1'b0;
      out_last     <= 1'b0;
      out_error    <= 1'b0;
      out_bytes    <= 5'd0;
    end else begin
      if (out_move) begin
        second_valid <= second_valid && load;
      end else begin
        second_valid <= second_valid || (out_valid && load);
      end
      if (out_enable) begin
        out_kind  <= second_valid ? second_kind : next_kind;
        out_last  <= second_valid ? second_last : next_last;
        out_error <= second_valid ? second_error : next_error;
        out_bytes <= second_valid ? second_bytes : next_bytes;
      end
    end
  end

  sce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= second_valid ? second_data : next_data;
  end

  sce_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_kind  <= next_kind;
    second_last  <= next_last;
    second_error <= next_error;
    second_bytes <= next_bytes;
    second_data  <= next_data;
  end

  assign busy = out_valid || second_valid || queue_filled || word_valid || pending_last || !fresh || data_done;

endmodule
