// ---------------------------------------------------------------------
// lane_packer.sv  Packs gathered bytes into egress data words
// ---------------------------------------------------------------------
module lane_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Gathered chunk
  input  logic [127:0] gathered,
  input  logic         gathered_valid,
  input  logic         gathered_marker,
  input  logic [15:0]  gathered_cover,
  input  logic [15:0]  gathered_below,
  input  logic [4:0]   gathered_sum,
  input  logic         following,
  input  logic         following_marker,

  // Data words
  output logic         push,
  output logic [127:0] push_data,
  output logic [4:0]   push_bytes,
  output logic         push_column_end,

  output logic         busy
);

  // Chunk bytes already sit at their word position, counted modulo 16
  // from the start of the word in progress.
  logic [127:0] store;
  logic [3:0]   fill;
  logic [127:0] merged;
  logic [127:0] completed;
  logic [4:0]   sum;
  logic         data_chunk;
  logic         complete;

  assign data_chunk = gathered_valid && !gathered_marker;
  assign sum        = gathered_sum;
  assign complete   = data_chunk && sum[4];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      merged[8*lane +: 8]    = gathered_cover[lane] ? gathered[8*lane +: 8] : store[8*lane +: 8];
      completed[8*lane +: 8] = gathered_below[lane] ? store[8*lane +: 8] : gathered[8*lane +: 8];
    end
  end

  // Word out
  // A partial word leaves as soon as no data chunk follows in the next
  // cycle. A chunk that completes a word and leaves a remainder sends the
  // remainder one cycle later, in the gap the scheduler leaves. When the
  // column-end marker follows a chunk that leaves no remainder, the
  // chunk's word carries the column end and the marker sends nothing, so
  // that neither the word nor the offsets behind it wait for the marker.
  logic ends_early;
  logic ended;

  assign ends_early = data_chunk && following && following_marker && (!complete || sum[3:0] == 4'd0);

  always_comb begin
    push            = 1'b0;
    push_data       = store;
    push_bytes      = {1'b0, fill};
    push_column_end = 1'b0;
    if (complete) begin
      push            = 1'b1;
      push_data       = completed;
      push_bytes      = 5'd16;
      push_column_end = ends_early;
    end else if (data_chunk) begin
      push            = !following || following_marker;
      push_data       = merged;
      push_bytes      = sum;
      push_column_end = ends_early;
    end else if (gathered_valid) begin
      push            = !ended;
      push_column_end = 1'b1;
    end else begin
      push = fill != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill  <= 4'd0;
      ended <= 1'b0;
    end else begin
      if (data_chunk && (complete || (following && !following_marker))) begin
        fill <= sum[3:0];
      end else begin
        fill <= 4'd0;
      end
      ended <= ends_early;
    end
  end

  // Byte store
  logic store_clock;

  sce_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (data_chunk),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store <= merged;
  end

  assign busy = fill != 4'd0 || ended;

endmodule
