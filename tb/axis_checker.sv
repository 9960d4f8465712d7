// ---------------------------------------------------------------------
// axis_checker.sv  AXI4-Stream handshake rules on one port
// ---------------------------------------------------------------------
`timescale 1ns / 1ps

// The payload is a fixed 1,177-bit vector (the widest port, m_axis, with
// keep, user and last) so that both ports use one module without parameter
// overrides. The ingress port ties the unused upper bits to zero.
module axis_checker (
  input logic          clk,
  input logic          rst_n,
  input logic [63:0]   port_name,
  input logic          tvalid,
  input logic          tready,
  input logic [1176:0] payload
);

  logic          was_out_of_reset = 1'b0;
  logic          stalled          = 1'b0;
  logic [1176:0] stalled_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      was_out_of_reset <= 1'b0;
      stalled          <= 1'b0;
    end else begin

      // handshake signals known once out of reset
      if (was_out_of_reset && ($isunknown(tvalid) || $isunknown(tready)))
        $error("%s: tvalid or tready unknown after reset", port_name);

      // a stalled beat holds until it moves
      if (stalled && !tvalid)
        $error("%s: tvalid fell while a beat was waiting for tready", port_name);
      else if (stalled && payload !== stalled_payload)
        $error("%s: beat changed while waiting for tready", port_name);

      was_out_of_reset <= 1'b1;
      stalled          <= tvalid && !tready;
      stalled_payload  <= payload;
    end
  end

endmodule
