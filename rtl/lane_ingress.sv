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
  input  logic         queue_valid,
  input  logic         queue_pop,

  // Fill writes
  input  logic         reads_pending,
  output logic         fill_load,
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

  // Fill path
  // A fill that meets pending reads waits in the bank write registers.
  // Everything behind it waits in the port register until it is written.
  logic       fill_held;
  logic [7:0] held_row;
  logic       fill_moves;
  logic       fill_held_next;

  assign fill_moves     = port_fill && !fill_held;
  assign fill_load      = fill_moves;
  assign fill_issue     = !reads_pending && (fill_held || fill_moves);
  assign fill_row       = fill_held ? held_row : port_row;
  assign fill_held_next = (fill_held || fill_moves) && reads_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_moves) begin
      held_row <= port_row;
    end
  end

  // Descriptor beats
  logic queue_valid_next;

  assign beat_mask        = port_row[3:0];
  assign beat_last        = port_last;
  assign beat_push        = port_descriptors && !fill_held && (!queue_valid || queue_pop);
  assign queue_valid_next = (queue_valid && !queue_pop) || beat_push;
  assign port_drain       = port_notice || fill_moves || beat_push;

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
  // in_ready is raised only when the port register will be empty in the
  // next cycle, or whatever beat lands in it is sure to leave it then.
  // A beat may therefore wait in the port register behind a busy queue
  // while in_ready is low.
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
    end else begin
      in_ready <= started && ((!in_ready && !(port_valid && !port_drain)) || (!fill_held_next && !queue_valid_next));
    end
  end

  assign busy = port_valid || fill_held || column_open;

endmodule
