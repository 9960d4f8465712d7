// ---------------------------------------------------------------------
// scan_shift_tb.sv  Shifts bit streams through every scan chain
// ---------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 38;
`else
  localparam int CHAINS = 4;
`endif
  localparam int      CYCLES      = `SCAN_CYCLES;
  localparam realtime HALF_PERIOD = 5.0ns;

  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  // -------------------------------------------------------------------
  // Netlist in shift mode
  // -------------------------------------------------------------------
  // Both clock pins take the shift clock, scan_en and test_mode are
  // held at 1, and the resets stay released.
`ifdef SCAN_TOP
  sce_top dut (
    .clk_core      (clock),
    .clk_noc       (clock),
    .rst_core_n    (1'b1),
    .rst_noc_n     (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  ('0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  sce_lane dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_kind    ('0),
    .in_row     ('0),
    .in_data    ('0),
    .in_last    (1'b0),
    .cfg_valid  (1'b0),
    .cfg_addr   ('0),
    .cfg_data   ('0),
    .idle       (),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_kind   (),
    .out_last   (),
    .out_error  (),
    .out_bytes  (),
    .out_data   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // -------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------
  always #HALF_PERIOD clock = ~clock;

  // Response i is the chain outputs after i rising edges, and stimulus i
  // is taken at edge i + 1.
  initial begin
    string stimulus_file;
    string response_file;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift_tb: give +stimulus=FILE and +response=FILE");
    $readmemb(stimulus_file, stimulus);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      response[cycle] = scan_out;
      scan_in         = stimulus[cycle];
    end

    $writememb(response_file, response);
    $display("scan_shift_tb: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
