// ---------------------------------------------------------------------
// sce_lane_tb.sv  Self-checking testbench of the lane
// ---------------------------------------------------------------------
`timescale 1ns/1ps

module sce_lane_tb;

  // -------------------------------------------------------------------
  // Limits and constants
  // -------------------------------------------------------------------

  localparam int MAX_OPS        = 16384;
  localparam int MAX_EXPECT     = 262144;
  localparam int MAX_ROWS       = 32768;
  localparam int MAX_COLUMNS    = 8192;
  localparam int RESET_CYCLES   = 20;
  localparam int STALL_LIMIT    = 4000;
  localparam int CYCLE_LIMIT    = 400000;
  localparam int FIRST_BYTE_MAX = 14;
  localparam int WINDOW_START   = 600;
  localparam int WINDOW_CYCLES  = 4096;
  localparam int CONFIG_GUARD   = 4;
  localparam int BURST_BEATS    = 4;

  localparam logic [2:0] OP_BEAT      = 3'd0;
  localparam logic [2:0] OP_CONFIG    = 3'd1;
  localparam logic [2:0] OP_WAIT_IDLE = 3'd2;
  localparam logic [2:0] OP_WAIT      = 3'd3;
  localparam logic [2:0] OP_END       = 3'd7;

  localparam logic [7:0] TAG_BYTE      = 8'h01;
  localparam logic [7:0] TAG_OFFSET    = 8'h02;
  localparam logic [7:0] TAG_END       = 8'h03;
  localparam logic [7:0] TAG_END_ERROR = 8'h04;
  localparam logic [7:0] TAG_LIST_END  = 8'hFF;

  // -------------------------------------------------------------------
  // Lane ports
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
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------

  string       test_name;
  string       case_root;
  string       case_folder;
  real         period_ns;
  int unsigned seed;

  int  stall_percent;
  int  pace_percent;
  bit  check_latency;
  bit  report_figures;
  bit  check_rate;
  bit  whole_words;
  bit  with_reset;

  // Own xorshift generators, one for the driver and one for egress
  // backpressure, so runs repeat whatever order processes wake in.
  logic [63:0] random_state;
  logic [63:0] stall_state;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state[47:16];
  endfunction

  function automatic int unsigned next_stall();
    stall_state = xorshift(stall_state);
    return stall_state[47:16];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int index = 0; index < 16; index++)
      value[32*index +: 32] = next_random();
    return value;
  endfunction

  // -------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------

  logic [527:0] ops         [MAX_OPS];
  logic [39:0]  expect_list [MAX_EXPECT];

  logic [39:0]  data_stream    [MAX_EXPECT];
  logic [39:0]  offsets_stream [MAX_EXPECT];
  int           data_length;
  int           offsets_length;

  // rows and columns of the expected list, for first-byte latency
  logic [31:0]  row_start  [MAX_ROWS];
  logic [31:0]  row_length [MAX_ROWS];
  int           column_first_row [MAX_COLUMNS];
  int           expected_rows;
  int           expected_columns;

  task automatic load_ops(input string path);
    for (int index = 0; index < MAX_OPS; index++)
      ops[index] = '1;
    $readmemh(path, ops);
    if (ops[0] === '1)
      fail($sformatf("no stimulus read from %s", path));
  endtask

  task automatic load_expect(input string path);
    logic [31:0] column_entries [$];

    for (int index = 0; index < MAX_EXPECT; index++)
      expect_list[index] = '0;
    $readmemh(path, expect_list);
    if (expect_list[0][39:32] == 8'h00)
      fail($sformatf("no expected list read from %s", path));

    data_length      = 0;
    offsets_length   = 0;
    expected_rows    = 0;
    expected_columns = 0;
    column_first_row[0] = 0;
    for (int index = 0; index < MAX_EXPECT; index++) begin
      logic [7:0]  tag;
      logic [31:0] value;
      tag   = expect_list[index][39:32];
      value = expect_list[index][31:0];
      if (tag != TAG_OFFSET) begin
        data_stream[data_length] = expect_list[index];
        data_length++;
      end
      if (tag != TAG_BYTE) begin
        offsets_stream[offsets_length] = expect_list[index];
        offsets_length++;
      end
      if (tag == TAG_OFFSET)
        column_entries.push_back(value);
      if (tag == TAG_END || tag == TAG_END_ERROR) begin
        for (int row = 0; row + 1 < column_entries.size(); row++) begin
          row_start[expected_rows]  = column_entries[row] - column_entries[0];
          row_length[expected_rows] = column_entries[row + 1] - column_entries[row];
          expected_rows++;
        end
        column_entries.delete();
        expected_columns++;
        column_first_row[expected_columns] = expected_rows;
      end
      if (tag == TAG_LIST_END)
        break;
      if (tag != TAG_BYTE && tag != TAG_OFFSET && tag != TAG_END && tag != TAG_END_ERROR)
        fail($sformatf("%s line %0d has tag %02h", path, index + 1, tag));
    end
    if (data_length == 0 || data_stream[data_length - 1][39:32] != TAG_LIST_END)
      fail($sformatf("%s has no end-of-list line", path));
  endtask

  // -------------------------------------------------------------------
  // Clock and stop
  // -------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  int cycle;

  // $finish ends the run only after the current time step, so later
  // checks in the same step stay silent.
  bit failed;

  task automatic fail(input string message);
    if (!failed) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  // -------------------------------------------------------------------
  // Output sample
  // -------------------------------------------------------------------

  // The monitor samples outputs at the rising edge, as a receiver does,
  // and the driver changes inputs at the falling edge. Inputs changed from
  // a process woken by the rising edge can reach the lane at that same
  // edge in Verilator.

  logic         seen_in_ready;
  logic         seen_idle;
  logic         seen_out_valid;
  logic         seen_out_kind;
  logic         seen_out_last;
  logic         seen_out_error;
  logic [4:0]   seen_out_bytes;
  logic [127:0] seen_out_data;

  task automatic sample_outputs();
    seen_in_ready  = in_ready;
    seen_idle      = idle;
    seen_out_valid = out_valid;
    seen_out_kind  = out_kind;
    seen_out_last  = out_last;
    seen_out_error = out_error;
    seen_out_bytes = out_bytes;
    seen_out_data  = out_data;
  endtask

  // -------------------------------------------------------------------
  // Monitor state
  // -------------------------------------------------------------------

  bit          checking;
  int          reset_edges;
  int          data_position;
  int          offsets_position;
  int          rows_in;
  int          columns_in;
  int          columns_out;
  bit          column_open;
  bit          beat_moved_before;
  int          cycles_since_beat;
  int          quiet_cycles;
  int          output_column;
  int          column_byte;
  int          next_row;
  int          row_accept_cycle [MAX_ROWS];
  bit          row_accept_idle  [MAX_ROWS];
  int          worst_latency;
  int          worst_idle_latency;
  int          idle_rows_measured;

  int          words_out;
  int          window_first_cycle;
  int          window_words;
  int          window_data_words;
  int          window_offsets_words;
  bit          short_word_seen;
  bit          column_split;
  int          split_columns;

  bit          hold_valid;
  logic        hold_kind;
  logic        hold_last;
  logic        hold_error;
  logic [4:0]  hold_bytes;
  logic [127:0] hold_data;

  task automatic clear_monitor();
    data_position      = 0;
    offsets_position   = 0;
    rows_in            = 0;
    columns_in         = 0;
    columns_out        = 0;
    column_open        = 0;
    beat_moved_before  = 0;
    output_column      = 0;
    column_byte        = 0;
    next_row           = 0;
    worst_latency      = 0;
    worst_idle_latency = 0;
    idle_rows_measured = 0;
    words_out          = 0;
    window_first_cycle = -1;
    window_words       = 0;
    window_data_words  = 0;
    window_offsets_words = 0;
    short_word_seen    = 0;
    column_split       = 0;
    split_columns      = 0;
    hold_valid         = 0;
  endtask

  function automatic bit lists_done();
    return data_stream[data_position][39:32] == TAG_LIST_END
        && offsets_stream[offsets_position][39:32] == TAG_LIST_END;
  endfunction

  // -------------------------------------------------------------------
  // Word checks
  // -------------------------------------------------------------------

  task automatic first_byte(input int row);
    int latency;
    if (row >= rows_in)
      fail($sformatf("byte of row %0d leaves before its descriptor moved", row));
    latency = cycle - row_accept_cycle[row];
    if (latency > worst_latency)
      worst_latency = latency;
    if (row_accept_idle[row]) begin
      idle_rows_measured++;
      if (latency > worst_idle_latency)
        worst_idle_latency = latency;
    end
    if (check_latency && latency > FIRST_BYTE_MAX)
      fail($sformatf("row %0d first byte after %0d cycles (accepted cycle %0d), limit %0d",
                     row, latency, row_accept_cycle[row], FIRST_BYTE_MAX));
  endtask

  task automatic data_word();
    if (short_word_seen && !column_split) begin
      column_split = 1'b1;
      split_columns++;
    end
    if (seen_out_bytes < 16)
      short_word_seen = 1'b1;
    for (int index = 0; index < seen_out_bytes; index++) begin
      logic [7:0] byte_seen;
      byte_seen = seen_out_data[8*index +: 8];
      if (data_stream[data_position] != {TAG_BYTE, 24'h0, byte_seen})
        fail($sformatf("data word byte %0d: expected %010h (data entry %0d), seen byte %02h in word %032h of %0d bytes",
                       index, data_stream[data_position], data_position, byte_seen, seen_out_data, seen_out_bytes));
      data_position++;

      while (next_row < column_first_row[output_column + 1] && row_length[next_row] == 0)
        next_row++;
      if (next_row < column_first_row[output_column + 1] && row_start[next_row] == column_byte) begin
        first_byte(next_row);
        next_row++;
      end
      column_byte++;
    end
  endtask

  task automatic offsets_word();
    logic [7:0] end_tag;
    for (int index = 0; index < seen_out_bytes / 4; index++) begin
      logic [31:0] entry;
      entry = seen_out_data[32*index +: 32];
      if (offsets_stream[offsets_position] != {TAG_OFFSET, entry})
        fail($sformatf("offsets word entry %0d: expected %010h (offsets entry %0d), seen %08h in word %032h of %0d bytes",
                       index, offsets_stream[offsets_position], offsets_position, entry, seen_out_data, seen_out_bytes));
      offsets_position++;
    end
    if (!seen_out_last)
      return;

    end_tag = seen_out_error ? TAG_END_ERROR : TAG_END;
    if (offsets_stream[offsets_position] != {end_tag, 32'h0})
      fail($sformatf("last word: offsets stream expects %010h, seen end with error %0d",
                     offsets_stream[offsets_position], seen_out_error));
    if (data_stream[data_position] != {end_tag, 32'h0})
      fail($sformatf("last word: data stream expects %010h (data entry %0d), seen end with error %0d",
                     data_stream[data_position], data_position, seen_out_error));
    offsets_position++;
    data_position++;
    columns_out++;
    output_column++;
    short_word_seen = 1'b0;
    column_split    = 1'b0;
    column_byte = 0;
    next_row    = column_first_row[output_column];
  endtask

  task automatic protocol_checks();
    if (seen_out_valid) begin
      if (seen_out_bytes == 0 || seen_out_bytes > 16)
        fail($sformatf("out_bytes %0d outside 1 to 16", seen_out_bytes));
      if (seen_out_error && !seen_out_last)
        fail("out_error without out_last");
      if (seen_out_last && !seen_out_kind)
        fail("out_last on a data word");
      if (seen_out_kind && seen_out_bytes % 4 != 0)
        fail($sformatf("offsets word of %0d bytes", seen_out_bytes));
      if (seen_out_kind && !seen_out_last && seen_out_bytes != 16)
        fail($sformatf("offsets word of %0d bytes without out_last", seen_out_bytes));
    end

    if (hold_valid) begin
      if (!seen_out_valid)
        fail("out_valid fell without a transfer");
      if (seen_out_kind !== hold_kind || seen_out_last !== hold_last || seen_out_error !== hold_error
          || seen_out_bytes !== hold_bytes || seen_out_data !== hold_data)
        fail("out_* changed while out_valid was high and out_ready low");
    end
    hold_valid = seen_out_valid && !out_ready;
    hold_kind  = seen_out_kind;
    hold_last  = seen_out_last;
    hold_error = seen_out_error;
    hold_bytes = seen_out_bytes;
    hold_data  = seen_out_data;

    if (cfg_valid && !seen_idle)
      fail($sformatf("configuration write to %0h while idle is low", cfg_addr));
    if (cfg_valid && cycles_since_beat < CONFIG_GUARD)
      fail($sformatf("configuration write %0d cycles after a dispatch beat", cycles_since_beat + 1));

    if (seen_idle) begin
      if (beat_moved_before)
        fail("idle high in the cycle after a dispatch beat moved");
      if (seen_out_valid)
        fail("idle high with out_valid high");
      if (column_open)
        fail("idle high with a column open");
      if (checking && columns_in != columns_out)
        fail($sformatf("idle high with %0d columns still to leave", columns_in - columns_out));
    end
  endtask

  // -------------------------------------------------------------------
  // Monitor
  // -------------------------------------------------------------------

  // Dispatch port pace
  // in_ready falls only on a beat that may still be held a cycle later,
  // so it stays high over a cycle with nothing offered. An idle lane's
  // descriptor queue has room for a burst of four beats, which move in
  // four consecutive cycles.
  bit   ready_kept;
  bit   burst_open;
  int   burst_beats;

  task automatic dispatch_pace_checks(input bit in_moved);
    bit descriptors;
    descriptors = in_valid && (in_kind == 2'd1 || in_kind == 2'd2);

    if (ready_kept && !seen_in_ready)
      fail("in_ready fell after a cycle with no beat offered");
    ready_kept = seen_in_ready && !in_valid;

    if (seen_idle) begin
      burst_open  = 1'b1;
      burst_beats = 0;
    end
    if (burst_open && descriptors && burst_beats < BURST_BEATS && !seen_in_ready)
      fail($sformatf("descriptor beat %0d of a burst into an idle lane held back", burst_beats + 1));
    if (in_moved && descriptors)
      burst_beats++;
    else if (!seen_idle)
      burst_open = 1'b0;
  endtask

  logic reset_before;
  bit   last_in_moved;
  bit   last_idle;
  bit   last_out_valid;

  always @(posedge clk_core) begin
    bit in_moved;
    bit out_moved;

    cycle++;
    sample_outputs();
    last_in_moved   = 1'b0;
    last_idle       = seen_idle;
    last_out_valid  = seen_out_valid;
    if (!rst_core_n) begin
      reset_edges++;
      if (reset_edges >= 3 && (seen_in_ready || seen_idle || seen_out_valid))
        fail($sformatf("in reset: in_ready %0d idle %0d out_valid %0d", seen_in_ready, seen_idle, seen_out_valid));
      clear_monitor();
      reset_before = 1'b1;
      ready_kept   = 1'b0;
      burst_open   = 1'b0;
    end else begin
      if (reset_before && (seen_in_ready || seen_idle || seen_out_valid))
        fail($sformatf("first cycle after reset: in_ready %0d idle %0d out_valid %0d",
                       seen_in_ready, seen_idle, seen_out_valid));
      reset_before = 1'b0;
      reset_edges  = 0;

      protocol_checks();

      in_moved  = in_valid && seen_in_ready;
      out_moved = seen_out_valid && out_ready;
      dispatch_pace_checks(in_moved);

      // The first-byte figure takes the first row with bytes of each beat
      // accepted while idle. Later rows of the beat queue behind its bytes.
      if (in_moved && (in_kind == 2'd1 || in_kind == 2'd2)) begin
        bit leading;
        leading = seen_idle;
        for (int index = 0; index < 4; index++) begin
          if (in_row[index]) begin
            if (rows_in == MAX_ROWS)
              fail("row table full");
            row_accept_cycle[rows_in] = cycle;
            row_accept_idle[rows_in]  = leading && row_length[rows_in] != 0;
            if (row_length[rows_in] != 0)
              leading = 1'b0;
            rows_in++;
          end
        end
        column_open = !in_last;
        if (in_last)
          columns_in++;
      end
      beat_moved_before = in_moved;
      last_in_moved     = in_moved;
      cycles_since_beat = in_moved ? 0 : cycles_since_beat + 1;

      if (out_moved) begin
        words_out++;
        if (checking) begin
          if (seen_out_kind)
            offsets_word();
          else
            data_word();
        end
        if (window_first_cycle >= 0 && cycle > window_first_cycle && cycle <= window_first_cycle + WINDOW_CYCLES) begin
          window_words++;
          if (seen_out_kind)
            window_offsets_words++;
          else
            window_data_words++;
        end
        if (words_out == WINDOW_START)
          window_first_cycle = cycle;
      end

      quiet_cycles = (in_moved || out_moved) ? 0 : quiet_cycles + 1;
    end

    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
  end

  // -------------------------------------------------------------------
  // Egress backpressure
  // -------------------------------------------------------------------

  int stall_now;
  int stall_phase;
  int stall_hold;

  always @(negedge clk_core) begin
    if (stall_percent == 0) begin
      out_ready = 1'b1;
    end else begin
      if (stall_phase == 0) begin
        stall_now   = next_stall() % (stall_percent + 1);
        stall_phase = 32 + next_stall() % 224;
      end
      stall_phase--;
      if (stall_hold > 0) begin
        stall_hold--;
        out_ready = 1'b0;
      end else if (next_stall() % 100 < 2) begin
        stall_hold = 8 + next_stall() % 40;
        out_ready = 1'b0;
      end else begin
        out_ready = next_stall() % 100 >= stall_now;
      end
    end
  end

  // -------------------------------------------------------------------
  // Driver
  // -------------------------------------------------------------------

  bit pace_allowed;

  task automatic step();
    @(negedge clk_core);
    if (quiet_cycles > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles, data entry %0d offsets entry %0d, idle %0d",
                     quiet_cycles, data_position, offsets_position, last_idle));
  endtask

  task automatic drive_quiet();
    in_valid  = 1'b0;
    cfg_valid = 1'b0;
    if (pace_percent != 0) begin
      in_data  = random_data();
      in_row   = next_random();
      in_kind  = next_random();
      in_last  = next_random();
      cfg_addr = next_random();
      cfg_data = next_random();
    end
  endtask

  task automatic play();
    for (int index = 0; index < MAX_OPS; index++) begin
      logic [527:0] op_line;
      op_line = ops[index];

      case (op_line[526:524])
        OP_BEAT: begin
          while (pace_allowed && pace_percent != 0 && chance(pace_percent)) begin
            drive_quiet();
            step();
          end
          in_valid = 1'b1;
          in_data  = op_line[511:0];
          in_row   = op_line[519:512];
          in_kind  = op_line[521:520];
          in_last  = op_line[522];
          do
            step();
          while (!last_in_moved);
          drive_quiet();
          pace_allowed = 1'b1;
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

        OP_END: begin
          return;
        end

        default: fail($sformatf("operation %0d on line %0d", op_line[526:524], index + 1));
      endcase
    end
    fail("operation list has no end");
  endtask

  // Beats are offered from the third reset cycle on, and the first beat
  // after the reset is offered in the first cycle after it, unpaced.
  task automatic hold_reset(input int cycles);
    rst_core_n = 1'b0;
    drive_quiet();
    for (int count = 0; count < cycles; count++) begin
      step();
      if (count >= 2) begin
        in_valid = 1'b1;
        in_kind  = 2'd1;
        in_row   = 8'h0F;
        in_last  = 1'b1;
        in_data  = random_data();
      end
    end
    drive_quiet();
    rst_core_n   = 1'b1;
    pace_allowed = 1'b0;
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

  initial begin
    rst_core_n   = 1'b0;
    in_valid     = 1'b0;
    in_kind      = 2'd0;
    in_row       = 8'd0;
    in_data      = '0;
    in_last      = 1'b0;
    cfg_valid    = 1'b0;
    cfg_addr     = 4'd0;
    cfg_data     = 32'd0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = 4'd0;
    cycle        = 0;
    last_in_moved  = 1'b0;
    last_idle      = 1'b0;
    last_out_valid = 1'b0;
    failed       = 1'b0;
    checking     = 1'b0;
    reset_edges  = 0;
    reset_before = 1'b0;
    ready_kept   = 1'b0;
    burst_open   = 1'b0;
    burst_beats  = 0;
    quiet_cycles = 0;
    cycles_since_beat = 0;
    stall_phase  = 0;
    stall_hold   = 0;
    stall_now    = 0;
    pace_allowed = 1'b0;
    clear_monitor();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    random_state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
    stall_state  = {seed, 32'h7F4A7C15} ^ 64'hBF58476D1CE4E5B9;

    stall_percent  = 0;
    pace_percent   = 0;
    check_latency  = 0;
    report_figures = 0;
    check_rate     = 0;
    whole_words    = 0;
    with_reset     = 0;
    case (test_name)
      "workload":     begin report_figures = 1; check_rate = 1; whole_words = 1; end
      "conflicts":    ;
      "backpressure": begin stall_percent = 70; pace_percent = 30; end
      "short_rows":   check_latency = 1;
      "config":       ;
      "reset":        begin stall_percent = 30; pace_percent = 10; with_reset = 1; end
      "errors":       begin stall_percent = 15; pace_percent = 10; end
      "odd_lengths":  stall_percent = 10;
      "fill_order":   stall_percent = 25;
      "random":       begin stall_percent = 40; pace_percent = 25; end
      "joins":        ;
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    case_folder = {case_root, "/lane_", test_name};
    load_expect({case_folder, "/expect.hex"});
    $display("%s: %0d columns, %0d rows, %0d data entries, %0d offsets entries, seed %0d",
             case_folder, expected_columns, expected_rows, data_length, offsets_length, seed);

    hold_reset(RESET_CYCLES);

    // traffic cut by a reset
    if (with_reset) begin
      load_ops({case_folder, "/prelude.hex"});
      play();
      repeat (next_random() % 16)
        step();
      if (!last_out_valid && !column_open)
        fail("prelude left no traffic in flight at the reset");
      hold_reset(16 + next_random() % 8);
    end

    load_ops({case_folder, "/dispatch.hex"});
    checking = 1'b1;
    play();

    do
      step();
    while (!(lists_done() && last_idle));
    repeat (32)
      step();

    if (rows_in != expected_rows)
      fail($sformatf("%0d rows moved on in_*, the expected list has %0d", rows_in, expected_rows));

    $display("FIGURE cycles %0d", cycle);
    if (check_rate) begin
      if (window_first_cycle < 0 || cycle < window_first_cycle + WINDOW_CYCLES)
        fail("workload too short for the measurement window");
      $display("FIGURE words_per_kcycle %0.1f", 1000.0 * window_words / WINDOW_CYCLES);
      $display("FIGURE data_words_per_kcycle %0.1f", 1000.0 * window_data_words / WINDOW_CYCLES);
      $display("FIGURE offsets_words_per_kcycle %0.1f", 1000.0 * window_offsets_words / WINDOW_CYCLES);
      if (report_figures)
        $display("FIGURE first_byte_cycles %0d", worst_idle_latency);
      if (whole_words)
        $display("FIGURE columns_with_short_words %0d", split_columns);
      if (report_figures && idle_rows_measured == 0)
        fail("no row was accepted while the lane was idle");
      if (window_words != WINDOW_CYCLES)
        fail($sformatf("%0d words in the %0d-cycle window, one a cycle expected without conflicts or backpressure",
                       window_words, WINDOW_CYCLES));
      if (whole_words && split_columns != 0)
        fail($sformatf("%0d columns have a short data word before their last", split_columns));
    end
    $display("%s: %0d words, %0d columns, worst first byte %0d cycles", test_name, words_out, columns_out, worst_latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
