// ---------------------------------------------------------------------
// lane_xcheck_tb.sv  Unknown control outputs of the lane
// ---------------------------------------------------------------------
`timescale 1ns/1ps

module lane_xcheck_tb;

  // -------------------------------------------------------------------
  // Limits and operation codes
  // -------------------------------------------------------------------

  localparam int MAX_OPS       = 16384;
  localparam int RESET_CYCLES  = 20;
  localparam int CYCLE_LIMIT   = 50000;
  localparam int DRAIN_CYCLES  = 32;
  localparam int CONFIG_GUARD  = 4;
  localparam int STALL_PERCENT = 30;

  localparam logic [2:0] OP_BEAT      = 3'd0;
  localparam logic [2:0] OP_CONFIG    = 3'd1;
  localparam logic [2:0] OP_WAIT_IDLE = 3'd2;
  localparam logic [2:0] OP_WAIT      = 3'd3;
  localparam logic [2:0] OP_END       = 3'd7;

  // -------------------------------------------------------------------
  // Lane
  // -------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic         in_valid;
  logic         in_ready;
  logic [1:0]   in_kind;
  logic [7:0]   in_row;
  logic [511:0] in_data;
  logic         in_last;
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         idle;
  logic         out_valid;
  logic         out_ready;
  logic         out_kind;
  logic         out_last;
  logic         out_error;
  logic [4:0]   out_bytes;
  logic [127:0] out_data;
  logic [3:0]   scan_out;

  // The define leaves in_valid unconnected, which must fail the check.
  logic         in_valid_pin;

`ifndef XCHECK_UNDRIVEN_VALID
  assign in_valid_pin = in_valid;
`endif

  sce_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid_pin),
    .in_ready   (in_ready),
    .in_kind    (in_kind),
    .in_row     (in_row),
    .in_data    (in_data),
    .in_last    (in_last),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_kind   (out_kind),
    .out_last   (out_last),
    .out_error  (out_error),
    .out_bytes  (out_bytes),
    .out_data   (out_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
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
  // Clock and stop
  // -------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #0.588 clk_core = ~clk_core;
  end

  int cycle;
  int output_errors;
  int words;

  task automatic finish_run();
    int errors;
    errors = output_errors + xcheck_state::pin_errors;
    $display("XCHECK lane: %0d cycles, %0d words, %0d unknown outputs, %0d unknown pins",
             cycle, words, output_errors, xcheck_state::pin_errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  // -------------------------------------------------------------------
  // Output checks
  // -------------------------------------------------------------------

  bit          last_in_moved;
  logic        last_idle;
  int          cycles_since_beat;
  logic [63:0] stall_state;

  task automatic check_known(input string name, input bit unknown);
    if (unknown) begin
      output_errors++;
      if (output_errors <= 10)
        $error("XCHECK unknown output %s at cycle %0d", name, cycle);
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (xcheck_state::armed) begin
      check_known("out_valid", $isunknown(out_valid));
      check_known("out_kind",  $isunknown(out_kind));
      check_known("out_last",  $isunknown(out_last));
      check_known("out_error", $isunknown(out_error));
      check_known("out_bytes", $isunknown(out_bytes));
      check_known("in_ready",  $isunknown(in_ready));
      check_known("idle",      $isunknown(idle));
      if (out_valid === 1'b1 && out_ready === 1'b1)
        words++;
    end
    last_in_moved     = in_valid_pin === 1'b1 && in_ready === 1'b1;
    last_idle         = idle;
    cycles_since_beat = last_in_moved ? 0 : cycles_since_beat + 1;
    if (cycle > CYCLE_LIMIT) begin
      output_errors++;
      $error("XCHECK cycle limit reached");
      finish_run();
    end
  end

  // -------------------------------------------------------------------
  // Egress backpressure
  // -------------------------------------------------------------------

  always @(negedge clk_core) begin
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 7);
    stall_state = stall_state ^ (stall_state << 17);
    out_ready   = rst_core_n && stall_state[40:34] >= 7'(STALL_PERCENT * 128 / 100);
  end

  // -------------------------------------------------------------------
  // Driver
  // -------------------------------------------------------------------

  logic [527:0] ops [MAX_OPS];

  task automatic step();
    @(negedge clk_core);
  endtask

  task automatic play();
    for (int index = 0; index < MAX_OPS; index++) begin
      logic [527:0] op_line;
      op_line = ops[index];

      case (op_line[526:524])
        OP_BEAT: begin
          in_valid = 1'b1;
          in_data  = op_line[511:0];
          in_row   = op_line[519:512];
          in_kind  = op_line[521:520];
          in_last  = op_line[522];
          do
            step();
          while (!last_in_moved);
          in_valid = 1'b0;
        end

        OP_CONFIG: begin
          cfg_valid = 1'b1;
          cfg_addr  = op_line[35:32];
          cfg_data  = op_line[95:64];
          step();
          cfg_valid = 1'b0;
        end

        OP_WAIT_IDLE: begin
          do
            step();
          while (!(last_idle === 1'b1 && cycles_since_beat >= CONFIG_GUARD));
        end

        OP_WAIT: begin
          repeat (op_line[15:0])
            step();
        end

        OP_END: return;

        default: begin
          output_errors++;
          $error("XCHECK operation %0d on line %0d", op_line[526:524], index + 1);
          return;
        end
      endcase
    end
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

  string case_folder;

  initial begin
    rst_core_n        = 1'b0;
    in_valid          = 1'b0;
    in_kind           = 2'd0;
    in_row            = 8'd0;
    in_data           = '0;
    in_last           = 1'b0;
    cfg_valid         = 1'b0;
    cfg_addr          = 4'd0;
    cfg_data          = 32'd0;
    cycle             = 0;
    words             = 0;
    output_errors     = 0;
    last_in_moved     = 1'b0;
    last_idle         = 1'b0;
    cycles_since_beat = 0;
    stall_state       = 64'h2545F4914F6CDD1D;

    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/lane_errors";
    for (int index = 0; index < MAX_OPS; index++)
      ops[index] = '1;
    $readmemh({case_folder, "/dispatch.hex"}, ops);
    if (ops[0] === '1) begin
      output_errors++;
      $error("XCHECK no stimulus read from %s", case_folder);
      finish_run();
    end

    repeat (RESET_CYCLES)
      step();
    rst_core_n          = 1'b1;
    xcheck_state::armed = 1'b1;

    play();

    do
      step();
    while (!(last_idle === 1'b1 && cycles_since_beat >= CONFIG_GUARD));
    repeat (DRAIN_CYCLES)
      step();

    if (words == 0) begin
      output_errors++;
      $error("XCHECK no word left the lane");
    end
    finish_run();
  end

endmodule
