// ---------------------------------------------------------------------
// top_merge.sv  Merges lane words into egress beats
// ---------------------------------------------------------------------
module top_merge (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          noc_reset,

  input  logic [7:0]    out_valid,
  input  logic [7:0]    out_kind,
  input  logic [7:0]    out_last,
  input  logic [7:0]    out_error,
  input  logic [39:0]   out_bytes,
  input  logic [1023:0] out_data,
  output logic          out_ready,

  output logic          fifo_push,
  output logic [1087:0] fifo_data,
  input  logic          fifo_full,
  input  logic [3:0]    fifo_count
);

  logic [7:0] moved;
  logic [7:0] column_open;
  logic       closed;
  logic       closing;

  assign moved   = out_valid & {8{out_ready}};
  assign closing = ~closed & (column_open != 8'd0) & ~fifo_full;

  // ===================================================================
  // Beat assembly
  // ===================================================================

  // Slots without a word are zero. A closing beat sets kind, last and
  // error in the slots of open columns and nothing else.
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic close_slot;

    assign close_slot = closing & column_open[i];

    assign fifo_data[128*i +: 128]    = out_data[128*i +: 128] & {128{moved[i]}};
    assign fifo_data[1024 + 8*i +: 5] = out_bytes[5*i +: 5] & {5{moved[i]}};
    assign fifo_data[1024 + 8*i + 5]  = (out_kind[i] & moved[i]) | close_slot;
    assign fifo_data[1024 + 8*i + 6]  = (out_last[i] & moved[i]) | close_slot;
    assign fifo_data[1024 + 8*i + 7]  = (out_error[i] & moved[i]) | close_slot;
  end

  assign fifo_push = (moved != 8'd0) | closing;

  // ===================================================================
  // Open columns
  // ===================================================================

  // Flags survive a core reset so that the first beat after it can end
  // the columns that the reset cut.
  always_ff @(posedge clk) begin
    if (noc_reset) begin
      column_open <= 8'd0;
    end else if (closing) begin
      column_open <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (moved[i]) begin
          column_open[i] <= ~out_last[i];
        end
      end
    end
  end

  // ===================================================================
  // Egress ready
  // ===================================================================

  // Ready is registered, so it asks for two free entries. The word that
  // moves in the cycle where the count is taken still finds one.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      closed    <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      closed    <= closed | (column_open == 8'd0) | ~fifo_full;
      out_ready <= closed & (fifo_count <= 4'd6);
    end
  end

endmodule
