// ---------------------------------------------------------------------
// sce_top.sv  String construction engine top level
// ---------------------------------------------------------------------
module sce_top (
  input  logic          clk_core,
  input  logic          clk_noc,
  input  logic          rst_core_n,
  input  logic          rst_noc_n,

  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [511:0]  s_axis_tdata,
  input  logic          s_axis_tlast,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [1023:0] m_axis_tdata,
  output logic [127:0]  m_axis_tkeep,
  output logic [23:0]   m_axis_tuser,
  output logic          m_axis_tlast,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [37:0]   scan_in,
  output logic [37:0]   scan_out
);

  // ===================================================================
  // Resets
  // ===================================================================

  logic core_rst_n;
  logic noc_in_core_rst_n;
  logic noc_rst_n;
  logic core_reset;
  logic noc_reset_in_core;
  logic noc_reset;

  sce_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .arst_n    (rst_core_n & rst_noc_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sce_reset_sync u_noc_in_core_reset_sync (
    .clk       (clk_core),
    .arst_n    (rst_noc_n),
    .test_mode (test_mode),
    .rst_n     (noc_in_core_rst_n)
  );

  sce_reset_sync u_noc_reset_sync (
    .clk       (clk_noc),
    .arst_n    (rst_noc_n),
    .test_mode (test_mode),
    .rst_n     (noc_rst_n)
  );

  assign core_reset        = ~core_rst_n;
  assign noc_reset_in_core = ~noc_in_core_rst_n;
  assign noc_reset         = ~noc_rst_n;

  // one register stage per lane
  logic [7:0] lane_rst_n;

  always_ff @(posedge clk_core) begin
    lane_rst_n <= {8{core_rst_n}};
  end

  // ===================================================================
  // Core state seen from the NoC side
  // ===================================================================

  logic core_active;
  logic core_active_seen;
  logic core_pin_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  sce_sync #(.WIDTH(1)) u_core_active_sync (
    .clk   (clk_noc),
    .reset (noc_reset),
    .d     (core_active),
    .q     (core_active_seen)
  );

  // The pin is sampled as well so that s_axis_tready falls within three
  // NoC edges of a core reset, before core_active can report it.
  sce_sync #(.WIDTH(1)) u_core_pin_sync (
    .clk   (clk_noc),
    .reset (noc_reset),
    .d     (rst_core_n),
    .q     (core_pin_seen)
  );

  // ===================================================================
  // Ingress
  // ===================================================================

  logic         ingress_push;
  logic         ingress_full;
  logic         ingress_pop;
  logic         ingress_empty;
  logic [512:0] ingress_data;
  logic         parser_pop;

  top_ingress_tracker u_ingress_tracker (
    .clk_noc          (clk_noc),
    .noc_reset        (noc_reset),
    .core_active_seen (core_active_seen),
    .core_pin_seen    (core_pin_seen),
    .fifo_full        (ingress_full),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .fifo_push        (ingress_push)
  );

  // The core side drops one entry a cycle while in reset, so a core
  // reset empties the FIFO without moving a pointer out of turn. The
  // drain is registered because core_reset asserts between edges, and
  // the read side, which only the NoC reset clears, must take it in all
  // of its flops at the same edge.
  logic ingress_drain;

  always_ff @(posedge clk_core) begin
    ingress_drain <= core_reset;
  end

  assign ingress_pop = parser_pop | (ingress_drain & ~ingress_empty);

  /* verilator lint_off PINCONNECTEMPTY */
  sce_async_fifo #(.WIDTH(513), .DEPTH(8)) u_ingress_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_noc),
    .wr_reset  (noc_reset),
    .wr_push   (ingress_push),
    .wr_data   ({s_axis_tlast, s_axis_tdata}),
    .wr_full   (ingress_full),
    .wr_count  (),
    .rd_clk    (clk_core),
    .rd_reset  (noc_reset_in_core),
    .rd_pop    (ingress_pop),
    .rd_data   (ingress_data),
    .rd_empty  (ingress_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===================================================================
  // Parser and dispatch
  // ===================================================================

  logic         beat_free;
  logic         beat_load;
  logic [7:0]   beat_lane;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_row;
  logic         beat_last;
  logic         beat_data_load;
  logic         cfg_capture;
  logic         cfg_wait;
  logic [7:0]   cfg_lane;
  logic         cfg_sent;

  logic [7:0]   in_valid;
  logic [7:0]   in_ready;
  logic [1:0]   in_kind;
  logic [7:0]   in_row;
  logic [511:0] in_data;
  logic         in_last;
  logic [7:0]   cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [7:0]   idle;

  top_parser u_parser (
    .clk            (clk_core),
    .reset          (core_reset),
    .fifo_empty     (ingress_empty),
    .fifo_header    (ingress_data[31:0]),
    .fifo_last      (ingress_data[512]),
    .fifo_pop       (parser_pop),
    .beat_free      (beat_free),
    .beat_load      (beat_load),
    .beat_lane      (beat_lane),
    .beat_kind      (beat_kind),
    .beat_row       (beat_row),
    .beat_last      (beat_last),
    .beat_data_load (beat_data_load),
    .cfg_capture    (cfg_capture),
    .cfg_wait       (cfg_wait),
    .cfg_lane       (cfg_lane),
    .cfg_sent       (cfg_sent)
  );

  top_dispatch u_dispatch (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .beat_load      (beat_load),
    .beat_lane      (beat_lane),
    .beat_kind      (beat_kind),
    .beat_row       (beat_row),
    .beat_last      (beat_last),
    .beat_data_load (beat_data_load),
    .beat_data      (ingress_data[511:0]),
    .beat_free      (beat_free),
    .cfg_capture    (cfg_capture),
    .cfg_addr_in    (ingress_data[35:32]),
    .cfg_data_in    (ingress_data[95:64]),
    .cfg_wait       (cfg_wait),
    .cfg_lane       (cfg_lane),
    .cfg_sent       (cfg_sent),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_kind        (in_kind),
    .in_row         (in_row),
    .in_data        (in_data),
    .in_last        (in_last),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .idle           (idle)
  );

  // ===================================================================
  // Lanes
  // ===================================================================

  logic [7:0]    out_valid;
  logic          out_ready;
  logic [7:0]    out_kind;
  logic [7:0]    out_last;
  logic [7:0]    out_error;
  logic [39:0]   out_bytes;
  logic [1023:0] out_data;

  sce_lane u_lane0 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[0]),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[0]),
    .out_last   (out_last[0]),
    .out_error  (out_error[0]),
    .out_bytes  (out_bytes[4:0]),
    .out_data   (out_data[127:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  sce_lane u_lane1 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[1]),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[1]),
    .out_last   (out_last[1]),
    .out_error  (out_error[1]),
    .out_bytes  (out_bytes[9:5]),
    .out_data   (out_data[255:128]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  sce_lane u_lane2 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[2]),
    .in_valid   (in_valid[2]),
    .in_ready   (in_ready[2]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[2]),
    .out_last   (out_last[2]),
    .out_error  (out_error[2]),
    .out_bytes  (out_bytes[14:10]),
    .out_data   (out_data[383:256]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  sce_lane u_lane3 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[3]),
    .in_valid   (in_valid[3]),
    .in_ready   (in_ready[3]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[3]),
    .out_last   (out_last[3]),
    .out_error  (out_error[3]),
    .out_bytes  (out_bytes[19:15]),
    .out_data   (out_data[511:384]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  sce_lane u_lane4 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[4]),
    .in_valid   (in_valid[4]),
    .in_ready   (in_ready[4]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[4]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[4]),
    .out_valid  (out_valid[4]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[4]),
    .out_last   (out_last[4]),
    .out_error  (out_error[4]),
    .out_bytes  (out_bytes[24:20]),
    .out_data   (out_data[639:512]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  sce_lane u_lane5 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[5]),
    .in_valid   (in_valid[5]),
    .in_ready   (in_ready[5]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[5]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[5]),
    .out_valid  (out_valid[5]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[5]),
    .out_last   (out_last[5]),
    .out_error  (out_error[5]),
    .out_bytes  (out_bytes[29:25]),
    .out_data   (out_data[767:640]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  sce_lane u_lane6 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[6]),
    .in_valid   (in_valid[6]),
    .in_ready   (in_ready[6]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[6]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[6]),
    .out_valid  (out_valid[6]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[6]),
    .out_last   (out_last[6]),
    .out_error  (out_error[6]),
    .out_bytes  (out_bytes[34:30]),
    .out_data   (out_data[895:768]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  sce_lane u_lane7 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[7]),
    .in_valid   (in_valid[7]),
    .in_ready   (in_ready[7]),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid[7]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle[7]),
    .out_valid  (out_valid[7]),
    .out_ready  (out_ready),
    .out_kind   (out_kind[7]),
    .out_last   (out_last[7]),
    .out_error  (out_error[7]),
    .out_bytes  (out_bytes[39:35]),
    .out_data   (out_data[1023:896]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // The top's own chains are stitched in layout, so their pins are
  // left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in     = scan_in[37:32];
  assign scan_out[37:32] = 6'd0;

  // ===================================================================
  // Merge and egress
  // ===================================================================

  logic          egress_push;
  logic [1087:0] egress_data;
  logic          egress_full;
  logic [3:0]    egress_count;
  logic          egress_pop;
  logic          egress_empty;
  logic [1087:0] egress_beat;

  top_merge u_merge (
    .clk        (clk_core),
    .core_reset (core_reset),
    .noc_reset  (noc_reset_in_core),
    .out_valid  (out_valid),
    .out_kind   (out_kind),
    .out_last   (out_last),
    .out_error  (out_error),
    .out_bytes  (out_bytes),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .fifo_push  (egress_push),
    .fifo_data  (egress_data),
    .fifo_full  (egress_full),
    .fifo_count (egress_count)
  );

  // 32 copies of the read select, each driving 34 bits of the mux
  sce_async_fifo #(.WIDTH(1088), .DEPTH(8), .SELECT_COPIES(32)) u_egress_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_reset (noc_reset_in_core),
    .wr_push  (egress_push),
    .wr_data  (egress_data),
    .wr_full  (egress_full),
    .wr_count (egress_count),
    .rd_clk   (clk_noc),
    .rd_reset (noc_reset),
    .rd_pop   (egress_pop),
    .rd_data  (egress_beat),
    .rd_empty (egress_empty)
  );

  // egress port
  assign m_axis_tvalid = ~egress_empty & ~noc_reset;
  assign egress_pop    = m_axis_tvalid & m_axis_tready;
  assign m_axis_tdata  = egress_beat[1023:0];

  always_comb begin
    m_axis_tlast = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 16; j++) begin
        m_axis_tkeep[16*i + j] = egress_beat[1024 + 8*i +: 5] > 5'(j);
      end
      m_axis_tuser[3*i]     = egress_beat[1024 + 8*i + 5];
      m_axis_tuser[3*i + 1] = egress_beat[1024 + 8*i + 6];
      m_axis_tuser[3*i + 2] = egress_beat[1024 + 8*i + 7];
      m_axis_tlast          = m_axis_tlast | egress_beat[1024 + 8*i + 6];
    end
  end

endmodule
