// ---------------------------------------------------------------------
// lane_trace_tb.sv  Cycle trace of the lane outputs
// ---------------------------------------------------------------------
`timescale 1ns/1ps

module lane_trace_tb;

  // -------------------------------------------------------------------
  // Limits and operation codes
  // -------------------------------------------------------------------

  localparam int MAX_OPS      = 16384;
  localparam int RESET_CYCLES = 20;
  localparam int CYCLE_LIMIT  = 200000;
  localparam int DRAIN_CYCLES = 32;
  localparam int CONFIG_GUARD = 4;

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

  sce_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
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

  // -------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------

  string       case_folder;
  int          stall_percent;
  int          pace_percent;
  int unsigned seed;

  logic [63:0] pace_state;
  logic [63:0] stall_state;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int unsigned next_pace();
    pace_state = xorshift(pace_state);
    return pace_state[47:16];
  endfunction

  function automatic int unsigned next_stall();
    stall_state = xorshift(stall_state);
    return stall_state[47:16];
  endfunction

  // -------------------------------------------------------------------
  // Clock and stop
  // -------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #0.588 clk_core = ~clk_core;
  end

  int cycle;
  bit tracing;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // -------------------------------------------------------------------
  // Trace
  // -------------------------------------------------------------------

  // Outputs are sampled at the rising edge and inputs change at the
  // falling edge, so each line holds what a receiver sees at the edge.
  bit last_in_moved;
  bit last_idle;
  int cycles_since_beat;

  always @(posedge clk_core) begin
    cycle++;
    if (tracing)
      $display("TRACE %6d  %b %b %b %b %b %2d %032h  %b %b", cycle, out_valid, out_ready, out_kind,
               out_last, out_error, out_bytes, out_data, in_ready, idle);
    last_in_moved     = in_valid && in_ready;
    last_idle         = idle;
    cycles_since_beat = last_in_moved ? 0 : cycles_since_beat + 1;
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
  end

  // -------------------------------------------------------------------
  // Egress backpressure
  // -------------------------------------------------------------------

  int stall_hold;

  always @(negedge clk_core) begin
    if (stall_percent == 0) begin
      out_ready = 1'b1;
    end else if (stall_hold > 0) begin
      stall_hold--;
      out_ready = 1'b0;
    end else if (next_stall() % 100 < 2) begin
      stall_hold = 4 + next_stall() % 40;
      out_ready  = 1'b0;
    end else begin
      out_ready = next_stall() % 100 >= stall_percent;
    end
  end

  // -------------------------------------------------------------------
  // Driver
  // -------------------------------------------------------------------

  logic [527:0] ops [MAX_OPS];

  task automatic step();
    @(negedge clk_core);
  endtask

  task automatic drive_quiet();
    in_valid  = 1'b0;
    cfg_valid = 1'b0;
  endtask

  task automatic play();
    for (int index = 0; index < MAX_OPS; index++) begin
      logic [527:0] op_line;
      op_line = ops[index];

      case (op_line[526:524])
        OP_BEAT: begin
          while (pace_percent != 0 && next_pace() % 100 < pace_percent)
            step();
          in_valid = 1'b1;
          in_data  = op_line[511:0];
          in_row   = op_line[519:512];
          in_kind  = op_line[521:520];
          in_last  = op_line[522];
          do
            step();
          while (!last_in_moved);
          drive_quiet();
        end

        OP_CONFIG: begin
          cfg_valid = 1'b1;
          cfg_addr  = op_line[35:32];
          cfg_data  = op_line[95:64];
          step();
          drive_quiet();
        end

        OP_WAIT_IDLE: begin
          do
            step();
          while (!(last_idle && cycles_since_beat >= CONFIG_GUARD));
        end

        OP_WAIT: begin
          repeat (op_line[15:0])
            step();
        end

        OP_END: return;

        default: fail($sformatf("operation %0d on line %0d", op_line[526:524], index + 1));
      endcase
    end
    fail("operation list has no end");
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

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
    tracing           = 1'b0;
    last_in_moved     = 1'b0;
    last_idle         = 1'b0;
    cycles_since_beat = 0;
    stall_hold        = 0;

    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/lane_workload";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("pace=%d", pace_percent))
      pace_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pace_state  = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
    stall_state = {seed, 32'h7F4A7C15} ^ 64'hBF58476D1CE4E5B9;

    for (int index = 0; index < MAX_OPS; index++)
      ops[index] = '1;
    $readmemh({case_folder, "/dispatch.hex"}, ops);
    if (ops[0] === '1)
      fail({"no stimulus read from ", case_folder});

    repeat (RESET_CYCLES)
      step();
    rst_core_n = 1'b1;
    tracing    = 1'b1;

    play();

    do
      step();
    while (!(last_idle && cycles_since_beat >= CONFIG_GUARD));
    repeat (DRAIN_CYCLES)
      step();

    $display("DONE %0d cycles", cycle);
    $finish;
  end

endmodule
