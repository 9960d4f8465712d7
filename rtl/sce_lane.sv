// ---------------------------------------------------------------------
// sce_lane.sv  String construction engine lane partition
// ---------------------------------------------------------------------
module sce_lane #(
  parameter int BANKS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Dispatch
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [7:0]   in_row,
  input  logic [511:0] in_data,
  input  logic         in_last,

  // Configuration
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic         idle,

  // Egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_kind,
  output logic         out_last,
  output logic         out_error,
  output logic [4:0]   out_bytes,
  output logic [127:0] out_data,

  // Test
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  localparam int DATA_DEPTH = 5;

  // ===================================================================
  // Reset
  // ===================================================================
  // The reset port is registered like every other input and then fans
  // out to the lane. The flops that drive in_ready, out_valid and idle
  // also take the port itself, so these are low from the first edge
  // that sees the reset.
  logic rst_n;
  logic port_rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign port_rst_n = rst_core_n && rst_n;

  // Chains are stitched in layout.
  assign scan_out = 4'd0;

  // ===================================================================
  // Configuration
  // ===================================================================
  logic [31:0] column_base;

  lane_config u_config (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .column_base (column_base)
  );

  // ===================================================================
  // Ingress and descriptor queue
  // ===================================================================
  logic [511:0] beat_data;
  logic [3:0]   beat_mask;
  logic         beat_last;
  logic         beat_error;
  logic         beat_push;
  logic [15:0]  beat_used;
  logic [15:0]  beat_outside;
  logic [15:0]  beat_keep;
  logic [3:0]   beat_range_error;
  logic         reads_pending;
  logic         fill_beat;
  logic         fill_issue;
  logic [7:0]   fill_row;
  logic         started;
  logic         beat_moves;
  logic         ingress_busy;

  logic              queue_full;
  logic              queue_room_next;
  logic              queue_valid;
  logic              queue_pop;
  logic [15:0][13:0] span_address;
  logic [15:0][14:0] span_length;
  logic [15:0]       span_keep;
  logic [15:0]       head_keep;
  logic              column_last;
  logic              decode_valid;
  logic              decode_pop;
  logic [15:0][14:0] decode_length;
  logic [15:0]       decode_keep;
  logic [3:0]        row_mask;
  logic [3:0]        row_range_error;
  logic              decode_last;
  logic              column_error;

  lane_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_kind         (in_kind),
    .in_row          (in_row),
    .in_data         (in_data),
    .in_last         (in_last),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .beat_push       (beat_push),
    .queue_full      (queue_full),
    .queue_room_next (queue_room_next),
    .reads_pending   (reads_pending),
    .fill_beat       (fill_beat),
    .fill_issue      (fill_issue),
    .fill_row        (fill_row),
    .started         (started),
    .beat_moves      (beat_moves),
    .busy            (ingress_busy)
  );

  lane_desc_queue u_desc_queue (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (beat_push),
    .push_data        (beat_data),
    .push_mask        (beat_mask),
    .push_used        (beat_used),
    .push_keep        (beat_keep),
    .push_range_error (beat_range_error),
    .push_last        (beat_last),
    .push_error       (beat_error),
    .full             (queue_full),
    .room_next        (queue_room_next),
    .pop              (queue_pop),
    .valid            (queue_valid),
    .span_address     (span_address),
    .span_length      (span_length),
    .span_keep        (span_keep),
    .head_keep        (head_keep),
    .column_last      (column_last),
    .decode_pop       (decode_pop),
    .decode_valid     (decode_valid),
    .decode_length    (decode_length),
    .decode_keep      (decode_keep),
    .row_mask         (row_mask),
    .row_range_error  (row_range_error),
    .decode_last      (decode_last),
    .column_error     (column_error)
  );

  // ===================================================================
  // Offsets path
  // ===================================================================
  logic        offsets_done;
  logic        advance;
  logic        pair_valid;
  logic [1:0]  pair_count;
  logic [17:0] pair_length_a;
  logic [17:0] pair_length_b;
  logic [18:0] pair_sum;
  logic        pair_column_end;
  logic        pair_error;
  logic        decoder_busy;

  logic        offsets_valid;
  logic [1:0]  offsets_count;
  logic [31:0] offsets_a;
  logic [31:0] offsets_b;
  logic        offsets_column_end;
  logic        offsets_error;
  logic [1:0]  offsets_state;
  logic [1:0]  offsets_state_next;
  logic        offsets_word_take;

  lane_arg_decoder #(
    .BANKS (BANKS)
  ) u_arg_decoder (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_data        (beat_data),
    .beat_mask        (beat_mask),
    .beat_used        (beat_used),
    .beat_outside     (beat_outside),
    .beat_keep        (beat_keep),
    .beat_range_error (beat_range_error),
    .queue_valid      (decode_valid),
    .span_length      (decode_length),
    .span_keep        (decode_keep),
    .row_mask         (row_mask),
    .row_range_error  (row_range_error),
    .column_last      (decode_last),
    .column_error     (column_error),
    .queue_pop        (decode_pop),
    .offsets_done     (offsets_done),
    .advance          (advance),
    .pair_valid       (pair_valid),
    .pair_count       (pair_count),
    .pair_length_a    (pair_length_a),
    .pair_length_b    (pair_length_b),
    .pair_sum         (pair_sum),
    .pair_column_end  (pair_column_end),
    .pair_error       (pair_error),
    .busy             (decoder_busy)
  );

  lane_prefix_sum u_prefix_sum (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .column_base        (column_base),
    .pair_valid         (pair_valid),
    .pair_count         (pair_count),
    .pair_length_a      (pair_length_a),
    .pair_length_b      (pair_length_b),
    .pair_sum           (pair_sum),
    .pair_column_end    (pair_column_end),
    .pair_error         (pair_error),
    .egress_state       (offsets_state),
    .egress_state_next  (offsets_state_next),
    .egress_take        (offsets_word_take),
    .advance            (advance),
    .offsets_valid      (offsets_valid),
    .offsets_count      (offsets_count),
    .offsets_a          (offsets_a),
    .offsets_b          (offsets_b),
    .offsets_column_end (offsets_column_end),
    .offsets_error      (offsets_error)
  );

  // ===================================================================
  // Data path
  // ===================================================================
  logic                   spans_done;
  logic [3:0]             head_valid;
  logic [3:0]             head_marker;
  logic [3:0][2:0]        head_low;
  logic [3:0][2:0]        head_bank;
  logic [3:0][7:0]        head_row;
  logic [3:0][14:0]       head_length;
  logic [3:0]             head_single;
  logic [3:0]             head_outside;
  logic [2:0]             pop_count;
  logic                   span_busy;

  logic                   credit_return;
  logic [BANKS-1:0]       read_valid;
  logic [BANKS-1:0][7:0]  read_row;
  logic [BANKS-1:0][2:0]  read_rotate;
  logic [BANKS-1:0][3:0]  read_position;
  logic [BANKS-1:0][3:0]  read_count;
  logic                   chunk_valid;
  logic                   chunk_marker;
  logic [3:0]             chunk_position;
  logic [4:0]             chunk_bytes;
  logic                   scheduler_busy;

  logic [BANKS-1:0][63:0] bank_data;
  logic [BANKS-1:0][2:0]  bank_rotate;
  logic [BANKS-1:0][15:0] bank_mask;
  logic                   data_valid;
  logic                   data_marker;
  logic [3:0]             data_position;
  logic [4:0]             data_bytes;
  logic                   bank_busy;

  logic [127:0]           gathered;
  logic                   gathered_valid;
  logic                   gathered_marker;
  logic [15:0]            gathered_cover;
  logic [15:0]            gathered_below;
  logic [4:0]             gathered_sum;
  logic                   following;
  logic                   following_marker;
  logic                   crossbar_busy;

  logic                   word_push;
  logic [127:0]           word_data;
  logic [4:0]             word_bytes;
  logic                   word_column_end;
  logic                   packer_busy;

  // The walk starts on a beat that enters the empty descriptor queue.
  logic                   queue_bypass;

  assign queue_pop     = spans_done;
  assign decode_pop    = offsets_done;
  assign queue_bypass  = beat_push && !queue_valid;
  assign reads_pending = queue_valid || span_busy || scheduler_busy;

  lane_span_queue #(
    .BANKS (BANKS)
  ) u_span_queue (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid),
    .queue_bypass       (queue_bypass),
    .beat_outside       (beat_outside),
    .span_address       (span_address),
    .span_length        (span_length),
    .span_keep          (span_keep),
    .head_keep          (head_keep),
    .column_last        (column_last),
    .queue_pop          (queue_pop),
    .spans_done         (spans_done),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_low           (head_low),
    .head_bank          (head_bank),
    .head_row           (head_row),
    .head_length        (head_length),
    .head_single        (head_single),
    .head_outside       (head_outside),
    .pop_count          (pop_count),
    .busy               (span_busy)
  );

  lane_bank_scheduler #(
    .BANKS   (BANKS),
    .CREDITS (DATA_DEPTH)
  ) u_bank_scheduler (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_low           (head_low),
    .head_bank          (head_bank),
    .head_row           (head_row),
    .head_length        (head_length),
    .head_single        (head_single),
    .head_outside       (head_outside),
    .pop_count          (pop_count),
    .credit_return      (credit_return),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_rotate        (read_rotate),
    .read_position      (read_position),
    .read_count         (read_count),
    .chunk_valid        (chunk_valid),
    .chunk_marker       (chunk_marker),
    .chunk_position     (chunk_position),
    .chunk_bytes        (chunk_bytes),
    .busy               (scheduler_busy)
  );

  lane_bank_array #(
    .BANKS (BANKS)
  ) u_bank_array (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .fill_data      (beat_data[64*BANKS-1:0]),
    .fill_beat      (fill_beat),
    .fill_issue     (fill_issue),
    .fill_row       (fill_row),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_rotate    (read_rotate),
    .read_position  (read_position),
    .read_count     (read_count),
    .chunk_valid    (chunk_valid),
    .chunk_marker   (chunk_marker),
    .chunk_position (chunk_position),
    .chunk_bytes    (chunk_bytes),
    .bank_data      (bank_data),
    .bank_rotate    (bank_rotate),
    .bank_mask      (bank_mask),
    .data_valid     (data_valid),
    .data_marker    (data_marker),
    .data_position  (data_position),
    .data_bytes     (data_bytes),
    .busy           (bank_busy)
  );

  lane_byte_crossbar #(
    .BANKS (BANKS)
  ) u_byte_crossbar (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .bank_data        (bank_data),
    .bank_rotate      (bank_rotate),
    .bank_mask        (bank_mask),
    .data_valid       (data_valid),
    .data_marker      (data_marker),
    .data_position    (data_position),
    .data_bytes       (data_bytes),
    .gathered         (gathered),
    .gathered_valid   (gathered_valid),
    .gathered_marker  (gathered_marker),
    .gathered_cover   (gathered_cover),
    .gathered_below   (gathered_below),
    .gathered_sum     (gathered_sum),
    .following        (following),
    .following_marker (following_marker),
    .busy             (crossbar_busy)
  );

  lane_packer u_packer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .gathered         (gathered),
    .gathered_valid   (gathered_valid),
    .gathered_marker  (gathered_marker),
    .gathered_cover   (gathered_cover),
    .gathered_below   (gathered_below),
    .gathered_sum     (gathered_sum),
    .following        (following),
    .following_marker (following_marker),
    .push             (word_push),
    .push_data        (word_data),
    .push_bytes       (word_bytes),
    .push_column_end  (word_column_end),
    .busy             (packer_busy)
  );

  // ===================================================================
  // Egress
  // ===================================================================
  logic egress_busy;

  lane_egress #(
    .DATA_DEPTH (DATA_DEPTH)
  ) u_egress (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .column_base        (column_base),
    .data_push          (word_push),
    .data_word          (word_data),
    .data_bytes         (word_bytes),
    .data_column_end    (word_column_end),
    .data_pop           (credit_return),
    .offsets_valid      (offsets_valid),
    .offsets_take       (advance),
    .offsets_count      (offsets_count),
    .offsets_a          (offsets_a),
    .offsets_b          (offsets_b),
    .offsets_column_end (offsets_column_end),
    .offsets_error      (offsets_error),
    .offsets_state      (offsets_state),
    .offsets_state_next (offsets_state_next),
    .offsets_word_take  (offsets_word_take),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_kind           (out_kind),
    .out_last           (out_last),
    .out_error          (out_error),
    .out_bytes          (out_bytes),
    .out_data           (out_data),
    .busy               (egress_busy)
  );

  // ===================================================================
  // Idle
  // ===================================================================
  logic offsets_open;
  logic lane_busy;

  assign offsets_open = offsets_valid || pair_valid;
  assign lane_busy    = ingress_busy || queue_valid || decode_valid || decoder_busy || offsets_open
                     || span_busy || scheduler_busy || bank_busy || crossbar_busy
                     || packer_busy || egress_busy;

  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= started && !beat_moves && !lane_busy;
    end
  end

endmodule
