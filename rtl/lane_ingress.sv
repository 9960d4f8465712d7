// ---------------------------------------------------------------------
// lane_ingress.sv  Dispatch port registers, fill control and credits
// ---------------------------------------------------------------------
module lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Dispatch port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [7:0]   in_row,
  input  logic [511:0] in_data,
  input  logic         in_last,

  // Port register contents
  output logic [511:0] beat_data,
  output logic [3:0]   beat_mask,
  output logic         beat_last,
  output logic         beat_error,

  // Descriptor queue
  output logic         beat_push,
  input  logic         queue_full,
  input  logic         queue_room_next,

  // Fill writes
  input  logic         reads_pending,
  output logic         fill_beat,
  output logic         fill_issue,
  output logic [7:0]   fill_row,

  // Status
  output logic         started,
  output logic         beat_moves,
  output logic         busy
);

  localparam logic [1:0] KIND_FILL   = 2'd0;
  localparam logic [1:0] KIND_ERROR  = 2'd2;
  localparam logic [1:0] KIND_NOTICE = 2'd3;

  // Port register
  // The beat fields load only while in_ready is high, because the beat
  // already held is then certain to leave in the same cycle.
  logic         port_valid;
  logic [1:0]   port_kind;
  logic [7:0]   port_row;
  logic         port_last;
  logic         port_drain;
  logic         port_clock;

  sce_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_kind <= in_kind;
    port_row  <= in_row;
    port_last <= in_last;
    beat_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (in_ready) begin
      port_valid <= in_valid;
    end else if (port_drain) begin
      port_valid <= 1'b0;
    end
  end

  assign beat_moves = in_valid && in_ready;

  // Beat decode
  logic port_fill;
  logic port_notice;
  logic port_descriptors;

  assign port_fill        = port_valid && port_kind == KIND_FILL;
  assign port_notice      = port_valid && port_kind == KIND_NOTICE;
  assign port_descriptors = port_valid && !port_fill && !port_notice;

  // Fill and descriptor beats
  // A fill waits in the port register until every read ahead of it has
  // issued, and the banks write it straight from there. The row is zero
  // without a beat, so that no bank address is ever unknown.
  assign fill_beat  = port_fill;
  assign fill_issue = port_fill && !reads_pending;
  assign fill_row   = port_valid ? port_row : 8'd0;
  assign beat_mask  = port_row[3:0];
  assign beat_last  = port_last;
  assign beat_push  = port_descriptors && !queue_full;
  assign port_drain = port_notice || fill_issue || beat_push;

  // Error notice and open column
  logic fill_error;
  logic column_open;

  assign beat_error = port_last && (port_kind == KIND_ERROR || fill_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error  <= 1'b0;
      column_open <= 1'b0;
    end else begin
      if (port_notice) begin
        fill_error <= 1'b1;
      end else if (beat_push && port_last) begin
        fill_error <= 1'b0;
      end
      if (beat_push) begin
        column_open <= !port_last;
      end
    end
  end

  // Ready
  // in_ready is raised only when the beat in the port register in the
  // next cycle, if any, is sure to leave it then. That beat is the one
  // held now or, while in_ready is high, the one offered now, whose kind
  // is read from the port. The queue's room and the reads are taken as
  // if nothing pops, which errs on the safe side.
  logic port_stays;
  logic fill_clear_next;

  function automatic logic leaves_next(input logic [1:0] kind, input logic room, input logic clear);
    if (kind == KIND_NOTICE) begin
      return 1'b1;
    end
    if (kind == KIND_FILL) begin
      return clear;
    end
    return room;
  endfunction

  assign port_stays      = port_valid && !port_drain;
  assign fill_clear_next = !reads_pending && !beat_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else if (in_ready) begin
      in_ready <= !in_valid || leaves_next(in_kind, queue_room_next, fill_clear_next);
    end else begin
      in_ready <= started && (!port_stays || leaves_next(port_kind, queue_room_next, fill_clear_next));
    end
  end

  assign busy = port_valid || column_open;

endmodule
