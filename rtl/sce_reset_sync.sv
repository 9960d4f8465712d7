// ---------------------------------------------------------------------
// sce_reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------
module sce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // The only asynchronous flops in the design. They assert with the pin
  // and release on the second clock edge after it rises.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_n = test_mode ? arst_n : held;

endmodule
