// ---------------------------------------------------------------------
// lane_desc_queue.sv  Descriptor beat awaiting decode
// ---------------------------------------------------------------------
module lane_desc_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [3:0]   push_mask,
  input  logic [15:0]  push_keep,
  input  logic [3:0]   push_range_error,
  input  logic         push_last,
  input  logic         push_error,

  input  logic         pop,
  output logic         valid,
  output logic [15:0][13:0] span_address,
  output logic [15:0][15:0] span_length,
  output logic [15:0]  span_keep,
  output logic [3:0]   row_mask,
  output logic [3:0]   row_range_error,
  output logic         column_last,
  output logic         column_error
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= (valid && !pop) || push;
    end
  end

  // Entry storage
  // Address bits above the buffer size are dropped, because a kept span
  // lies inside the buffer.
  logic entry_clock;

  sce_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int span = 0; span < 16; span++) begin
      span_address[span] <= push_data[32*span +: 14];
      span_length[span]  <= push_data[32*span + 16 +: 16];
    end
    span_keep       <= push_keep;
    row_mask        <= push_mask;
    row_range_error <= push_range_error;
    column_last     <= push_last;
    column_error    <= push_error;
  end

endmodule
