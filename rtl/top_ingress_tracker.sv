// ---------------------------------------------------------------------
// top_ingress_tracker.sv  Ingress handshake and cut-packet discard
// ---------------------------------------------------------------------
module top_ingress_tracker (
  input  logic clk_noc,
  input  logic noc_reset,

  input  logic core_active_seen,
  input  logic core_pin_seen,
  input  logic fifo_full,

  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,
  output logic fifo_push
);

  logic core_up;
  logic accept;
  logic packet_open;
  logic discard;

  // ready path
  // The synchronized pin drops ready within three edges of a core reset.
  // Ready returns only on core_active, which the core side raises once
  // it has left reset, so no beat is written while the core side still
  // drains the FIFO.
  assign core_up       = core_active_seen & core_pin_seen;
  assign s_axis_tready = core_up & ~fifo_full & ~noc_reset;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign fifo_push     = accept & ~discard;

  // packet state
  // A packet still open when the core side goes down has lost its head
  // with the FIFO contents, so its remaining beats are taken and dropped
  // up to its tlast.
  always_ff @(posedge clk_noc) begin
    if (noc_reset) begin
      packet_open <= 1'b0;
      discard     <= 1'b0;
    end else begin
      if (accept) begin
        packet_open <= ~s_axis_tlast;
      end
      if (accept & s_axis_tlast) begin
        discard <= 1'b0;
      end else if (~core_up & packet_open) begin
        discard <= 1'b1;
      end
    end
  end

endmodule
