// ---------------------------------------------------------------------
// cell_pin_checks.sv  Unknown-value checks on macro and gate pins
// ---------------------------------------------------------------------

package xcheck_state;

  // Set by the harness once its resets have been released
  bit armed;
  int pin_errors;

endpackage

// SRAM control pins, the address only while the macro is enabled
module ram_pin_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  always @(posedge clk) begin
    if (xcheck_state::armed) begin
      if ($isunknown(ce_in) || $isunknown(we_in) || (ce_in === 1'b1 && $isunknown(addr_in))) begin
        xcheck_state::pin_errors++;
        if (xcheck_state::pin_errors <= 10)
          $error("XCHECK unknown SRAM pin in %m: ce_in %b we_in %b addr_in %b", ce_in, we_in, addr_in);
      end
    end
  end

endmodule

// Clock gate enables, taken when the clock rises and the latch closes
module gate_pin_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  always @(posedge CLK) begin
    if (xcheck_state::armed) begin
      if ($isunknown(ENA) || $isunknown(SE)) begin
        xcheck_state::pin_errors++;
        if (xcheck_state::pin_errors <= 10)
          $error("XCHECK unknown clock gate pin in %m: ENA %b SE %b", ENA, SE);
      end
    end
  end

endmodule
