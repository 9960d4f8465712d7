// ---------------------------------------------------------------------
// lane_arg_decoder.sv  Span checks and row lengths, two rows a cycle
// ---------------------------------------------------------------------
module lane_arg_decoder #(
  parameter int BANKS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Span check on the beat entering the queue
  input  logic [511:0]     beat_data,
  input  logic [3:0]       beat_mask,
  output logic [15:0]      beat_used,
  output logic [15:0]      beat_outside,
  output logic [15:0]      beat_keep,
  output logic [3:0]       beat_range_error,

  // Queued beat
  input  logic             queue_valid,
  input  logic [15:0][14:0] span_length,
  input  logic [15:0]      span_keep,
  input  logic [3:0]       row_mask,
  input  logic [3:0]       row_range_error,
  input  logic             column_last,
  input  logic             column_error,
  input  logic             queue_pop,
  output logic             offsets_done,

  // Row pairs to the prefix sum
  input  logic             advance,
  output logic             pair_valid,
  output logic [1:0]       pair_count,
  output logic [17:0]      pair_length_a,
  output logic [17:0]      pair_length_b,
  output logic [18:0]      pair_sum,
  output logic             pair_column_end,
  output logic             pair_error,

  output logic             busy
);

  localparam int BUFFER_BYTES = 2048 * BANKS;

  // Span check
  // A span with a length and an end past the buffer counts as empty.
  logic [15:0] span_outside;

  always_comb begin
    for (int span = 0; span < 16; span++) begin
      logic [15:0] address;
      logic [15:0] length;
      logic [16:0] span_end;
      address            = beat_data[32*span +: 16];
      length             = beat_data[32*span + 16 +: 16];
      span_end           = {1'b0, address} + {1'b0, length};
      beat_used[span]    = beat_mask[span / 4] && length != 16'd0;
      span_outside[span] = span_end > 17'(BUFFER_BYTES);
    end
  end

  assign beat_outside = beat_used & span_outside;
  assign beat_keep    = beat_used & ~span_outside;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      beat_range_error[row] = |(beat_used[4*row +: 4] & span_outside[4*row +: 4]);
    end
  end

  // Pair selection
  // Rows arrive from descriptor 0 upward, so pair 0 is rows 0 and 1 and
  // pair 1 is rows 2 and 3. An empty last beat still sends pair 0 to close
  // the column.
  logic pair0_needed;
  logic pair1_needed;
  logic pair0_taken;
  logic pair1_taken;
  logic take_pair0;
  logic take_pair1;

  assign pair0_needed = row_mask[0] || (row_mask == 4'd0 && column_last);
  assign pair1_needed = row_mask[2];
  assign take_pair0   = advance && queue_valid && pair0_needed && !pair0_taken;
  assign take_pair1   = advance && queue_valid && pair1_needed && pair0_taken && !pair1_taken;
  assign offsets_done = queue_valid
                     && (!pair0_needed || pair0_taken || take_pair0)
                     && (!pair1_needed || pair1_taken || take_pair1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair0_taken <= 1'b0;
      pair1_taken <= 1'b0;
    end else if (queue_pop) begin
      pair0_taken <= 1'b0;
      pair1_taken <= 1'b0;
    end else begin
      pair0_taken <= pair0_taken || take_pair0;
      pair1_taken <= pair1_taken || take_pair1;
    end
  end

  // Row lengths
  logic [17:0] length_a;
  logic [17:0] length_b;
  logic [1:0]  count;
  logic        column_end;
  logic        error;

  // Pair 1 is only ever taken after pair 0, so the row select comes from
  // the taken flag and stays off the path from advance. Each row is one
  // four-operand sum of its kept lengths.
  logic [3:0][17:0] term_a;
  logic [3:0][17:0] term_b;

  always_comb begin
    int row_a;
    row_a = pair0_taken ? 2 : 0;
    for (int slot = 0; slot < 4; slot++) begin
      term_a[slot] = {18{span_keep[4*row_a + slot]}} & 18'(span_length[4*row_a + slot]);
      term_b[slot] = {18{span_keep[4*row_a + 4 + slot]}} & 18'(span_length[4*row_a + 4 + slot]);
    end
    length_a = term_a[0] + term_a[1] + term_a[2] + term_a[3];
    length_b = term_b[0] + term_b[1] + term_b[2] + term_b[3];
    if (row_mask[row_a + 1]) begin
      count = 2'd2;
    end else if (row_mask[row_a]) begin
      count = 2'd1;
    end else begin
      count = 2'd0;
    end
    column_end = column_last && (pair0_taken || !pair1_needed);
    error      = (column_end && column_error) || row_range_error[row_a] || row_range_error[row_a + 1];
  end

  // Length stage
  logic        length_valid;
  logic [1:0]  length_count;
  logic [17:0] length_row_a;
  logic [17:0] length_row_b;
  logic        length_column_end;
  logic        length_error;
  logic        stage_clock;

  sce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else if (advance) begin
      length_valid <= take_pair0 || take_pair1;
      pair_valid   <= length_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    length_count      <= count;
    length_row_a      <= length_a;
    length_row_b      <= length_b;
    length_column_end <= column_end;
    length_error      <= error;
  end

  // Pair sum stage
  always_ff @(posedge stage_clock) begin
    pair_count      <= length_count;
    pair_length_a   <= length_row_a;
    pair_length_b   <= length_row_b;
    pair_sum        <= {1'b0, length_row_a} + {1'b0, length_row_b};
    pair_column_end <= length_column_end;
    pair_error      <= length_error;
  end

  assign busy = length_valid || pair_valid;

endmodule
