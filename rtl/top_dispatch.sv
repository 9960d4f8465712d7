// ---------------------------------------------------------------------
// top_dispatch.sv  Dispatch and configuration registers to the lanes
// ---------------------------------------------------------------------
module top_dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_load,
  input  logic [7:0]   beat_lane,
  input  logic [1:0]   beat_kind,
  input  logic [7:0]   beat_row,
  input  logic         beat_last,
  input  logic         beat_data_load,
  input  logic [511:0] beat_data,
  output logic         beat_free,

  input  logic         cfg_capture,
  input  logic [3:0]   cfg_addr_in,
  input  logic [31:0]  cfg_data_in,
  input  logic         cfg_wait,
  input  logic [7:0]   cfg_lane,
  output logic         cfg_sent,

  output logic [7:0]   in_valid,
  input  logic [7:0]   in_ready,
  output logic [1:0]   in_kind,
  output logic [7:0]   in_row,
  output logic [511:0] in_data,
  output logic         in_last,

  output logic [7:0]   cfg_valid,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  input  logic [7:0]   idle
);

  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  logic [7:0] moved;
  logic [2:0] quiet [8];
  logic [7:0] cfg_ready;
  logic       data_clk;
  logic       cfg_clk;

  // ===================================================================
  // Dispatch register
  // ===================================================================

  assign moved     = in_valid & in_ready;
  assign beat_free = (in_valid == 8'd0) | (moved != 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 8'd0;
      in_kind  <= 2'd0;
      in_row   <= 8'd0;
      in_last  <= 1'b0;
    end else if (beat_load) begin
      in_valid <= beat_lane;
      in_kind  <= beat_kind;
      in_row   <= beat_row;
      in_last  <= beat_last;
    end else if (moved != 8'd0) begin
      in_valid <= 8'd0;
    end
  end

  // Error notices leave the data register as it is.
  sce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_load & beat_data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= beat_data;
  end

  // ===================================================================
  // Configuration
  // ===================================================================

  // Idle falls a cycle after a beat moves and reaches the top a cycle
  // later, so a write waits four quiet cycles as well as for idle.
  for (genvar i = 0; i < 8; i++) begin : g_quiet
    always_ff @(posedge clk) begin
      if (reset) begin
        quiet[i] <= 3'd0;
      end else if (moved[i]) begin
        quiet[i] <= 3'd0;
      end else if (quiet[i] != QUIET_CYCLES) begin
        quiet[i] <= quiet[i] + 3'd1;
      end
    end

    assign cfg_ready[i] = cfg_wait & cfg_lane[i] & idle[i] & (quiet[i] == QUIET_CYCLES) & (in_valid == 8'd0);
  end

  assign cfg_sent = cfg_ready != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 8'd0;
    end else begin
      cfg_valid <= cfg_ready;
    end
  end

  sce_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_capture),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr <= cfg_addr_in;
    cfg_data <= cfg_data_in;
  end

endmodule
