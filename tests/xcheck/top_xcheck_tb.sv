// ---------------------------------------------------------------------
// top_xcheck_tb.sv  Unknown control outputs of the engine top
// ---------------------------------------------------------------------
`timescale 1ns/1ps

module top_xcheck_tb;

  // -------------------------------------------------------------------
  // Limits
  // -------------------------------------------------------------------

  localparam int MAX_BEATS     = 32768;
  localparam int RESET_CYCLES  = 20;
  localparam int CYCLE_LIMIT   = 100000;
  localparam int QUIET_CYCLES  = 400;
  localparam int STALL_PERCENT = 30;

  // -------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_noc  = 1'b0;

  initial
    forever #0.588 clk_core = ~clk_core;

  // The NoC clock starts 213 ps late so that no edge of one clock meets
  // an edge of the other.
  initial begin
    #0.213;
    forever #0.5 clk_noc = ~clk_noc;
  end

  // -------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------

  logic          rst_core_n;
  logic          rst_noc_n;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic [511:0]  s_axis_tdata;
  logic          s_axis_tlast;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic [1023:0] m_axis_tdata;
  logic [127:0]  m_axis_tkeep;
  logic [23:0]   m_axis_tuser;
  logic          m_axis_tlast;
  logic [37:0]   scan_out;

  // The define leaves s_axis_tvalid unconnected, which must fail the check.
  logic          s_axis_tvalid_pin;

`ifndef XCHECK_UNDRIVEN_VALID
  assign s_axis_tvalid_pin = s_axis_tvalid;
`endif

  sce_top dut (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .s_axis_tvalid (s_axis_tvalid_pin),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out)
  );

  bind fakeram_256x64 ram_pin_check u_ram_pin_check (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  bind ICGx1_ASAP7_75t_R gate_pin_check u_gate_pin_check (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE)
  );

  // -------------------------------------------------------------------
  // Stop
  // -------------------------------------------------------------------

  int cycle;
  int output_errors;
  int beats_sent;
  int beats_received;

  task automatic finish_run();
    int errors;
    errors = output_errors + xcheck_state::pin_errors;
    $display("XCHECK top: %0d NoC cycles, %0d beats in, %0d beats out, %0d unknown outputs, %0d unknown pins",
             cycle, beats_sent, beats_received, output_errors, xcheck_state::pin_errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  // -------------------------------------------------------------------
  // Output checks
  // -------------------------------------------------------------------

  int quiet_cycles;

  task automatic check_known(input string name, input bit unknown);
    if (unknown) begin
      output_errors++;
      if (output_errors <= 10)
        $error("XCHECK unknown output %s at NoC cycle %0d", name, cycle);
    end
  endtask

  always @(posedge clk_noc) begin
    cycle++;
    if (xcheck_state::armed) begin
      check_known("s_axis_tready", $isunknown(s_axis_tready));
      check_known("m_axis_tvalid", $isunknown(m_axis_tvalid));
      check_known("m_axis_tkeep",  $isunknown(m_axis_tkeep));
      check_known("m_axis_tuser",  $isunknown(m_axis_tuser));
      check_known("m_axis_tlast",  $isunknown(m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        beats_received++;
    end
    quiet_cycles = m_axis_tvalid === 1'b0 ? quiet_cycles + 1 : 0;
    if (cycle > CYCLE_LIMIT) begin
      output_errors++;
      $error("XCHECK cycle limit reached");
      finish_run();
    end
  end

  // -------------------------------------------------------------------
  // Egress backpressure
  // -------------------------------------------------------------------

  logic [63:0] stall_state = 64'h2545F4914F6CDD1D;

  always @(negedge clk_noc) begin
    stall_state   = stall_state ^ (stall_state << 13);
    stall_state   = stall_state ^ (stall_state >> 7);
    stall_state   = stall_state ^ (stall_state << 17);
    m_axis_tready = rst_noc_n && stall_state[40:34] >= 7'(STALL_PERCENT * 128 / 100);
  end

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

  logic [519:0] ingress [MAX_BEATS];
  string        case_folder;

  initial begin
    rst_core_n     = 1'b0;
    rst_noc_n      = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tlast   = 1'b0;
    cycle          = 0;
    output_errors  = 0;
    beats_sent     = 0;
    beats_received = 0;
    quiet_cycles   = 0;

    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/top_reset";
    for (int index = 0; index < MAX_BEATS; index++)
      ingress[index] = '0;
    $readmemh({case_folder, "/ingress.hex"}, ingress);

    repeat (RESET_CYCLES)
      @(negedge clk_core);
    @(negedge clk_noc);
    rst_noc_n           = 1'b1;
    rst_core_n          = 1'b1;
    xcheck_state::armed = 1'b1;

    // ingress beats, in order, until the end-of-list line
    for (int index = 0; index < MAX_BEATS && !ingress[index][516]; index++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = ingress[index][511:0];
      s_axis_tlast  = ingress[index][512];
      do
        @(posedge clk_noc);
      while (!(s_axis_tvalid_pin === 1'b1 && s_axis_tready === 1'b1));
      beats_sent++;
      @(negedge clk_noc);
      s_axis_tvalid = 1'b0;
    end

    do
      @(negedge clk_noc);
    while (quiet_cycles < QUIET_CYCLES);

    if (beats_sent == 0 || beats_received == 0) begin
      output_errors++;
      $error("XCHECK no traffic: %0d beats in, %0d beats out", beats_sent, beats_received);
    end
    finish_run();
  end

endmodule
