// ---------------------------------------------------------------------
// sce_top_tb.sv  Self-checking testbench of the engine top
// ---------------------------------------------------------------------
`timescale 1ns / 1ps

module sce_top_tb;

  // ===================================================================
  // Sizes, tags and limits
  // ===================================================================
  localparam int  LANES             = 8;
  localparam int  MAX_BEATS         = 32768;
  localparam int  MAX_EXPECT        = 262144;
  localparam int  RESET_CORE_CYCLES = 20;
  localparam int  RESET_MIN_CYCLES  = 16;
  localparam int  STALL_CYCLES      = 8;
  localparam int  WINDOW_MIN_CYCLES = 4000;
  localparam int  QUIET_LIMIT       = 20000;
  localparam int  ERROR_LIMIT       = 20;
  localparam int  DRAIN_CYCLES      = 400;
  localparam int  RATE_MARGIN_BEATS = 100;
  localparam real RATE_MIN_PER_CYCLE = 0.99;
  localparam int  WAIT_PAIRS        = 8;
  localparam int  WAIT_EXTRA_CYCLES = 3;
  localparam int  WAIT_FIRST_BYTES  = 8;
  localparam int  WAIT_SECOND_BYTES = 12;

  localparam logic [7:0] TAG_BYTE      = 8'h01;
  localparam logic [7:0] TAG_OFFSET    = 8'h02;
  localparam logic [7:0] TAG_END       = 8'h03;
  localparam logic [7:0] TAG_END_ERROR = 8'h04;
  localparam logic [7:0] TAG_LIST_END  = 8'hFF;

  // ===================================================================
  // Clocks and resets
  // ===================================================================
  real  core_period = 1.176;
  real  noc_period  = 1.000;
  logic clk_core    = 1'b0;
  logic clk_noc     = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_noc_n   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The NoC clock starts 213 ps late. With even half periods (588 ps and
  // 500 ps) the edges of the two clocks then stay an odd number of
  // picoseconds apart, so they never coincide and no result depends on
  // the order in which the simulator takes two edges. A slower NoC clock
  // (+noc_period_ns) must keep its half period an even number of
  // picoseconds for the same reason.
  initial begin
    void'($value$plusargs("noc_period_ns=%f", noc_period));
    #0.213;
    forever #(noc_period / 2.0) clk_noc = ~clk_noc;
  end

  // ===================================================================
  // Device under test
  // ===================================================================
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

  sce_top dut (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .s_axis_tvalid (s_axis_tvalid),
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

  // ===================================================================
  // Protocol checkers
  // ===================================================================
  axis_checker u_ingress_checker (
    .clk       (clk_noc),
    .rst_n     (rst_noc_n),
    .port_name ("s_axis"),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready),
    .payload   ({664'd0, s_axis_tlast, s_axis_tdata})
  );

  axis_checker u_egress_checker (
    .clk       (clk_noc),
    .rst_n     (rst_noc_n),
    .port_name ("m_axis"),
    .tvalid    (m_axis_tvalid),
    .tready    (m_axis_tready),
    .payload   ({m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata})
  );

  // ===================================================================
  // Run settings
  // ===================================================================
  string       test_name      = "workload";
  string       case_name;
  int unsigned seed           = 1;
  int          ready_percent  = 100;
  int          gap_percent    = 0;
  bit          measure_rate   = 1'b0;
  bit          measure_ingress = 1'b0;
  bit          measure_wait   = 1'b0;
  realtime     reset_end_time = 0.0;
  int unsigned ingress_state;
  int unsigned egress_state;

  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ===================================================================
  // Errors
  // ===================================================================
  int errors = 0;

  task automatic bench_fail(string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR: %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT)
      bench_fail("error limit reached");
  endtask

  // ===================================================================
  // Case files
  // ===================================================================
  logic [519:0] ingress_mem [MAX_BEATS];
  logic [39:0]  expect_mem  [MAX_EXPECT];
  int           beat_count;
  logic [39:0]  golden_data    [LANES][$];
  logic [39:0]  golden_offsets [LANES][$];
  int           golden_columns [LANES];

  task automatic load_case();
    string folder;
    string path;
    logic [7:0] tag;
    folder = {"tests/cases/", case_name, "/"};

    // ingress beats
    path = {folder, "ingress.hex"};
    foreach (ingress_mem[i])
      ingress_mem[i] = '0;
    $readmemh(path, ingress_mem);
    beat_count = -1;
    for (int i = 0; i < MAX_BEATS; i++)
      if (ingress_mem[i][516]) begin
        beat_count = i;
        break;
      end
    if (beat_count < 0)
      bench_fail({path, " is missing or has no end-of-list line"});

    // expected streams, split into data and offsets
    for (int lane = 0; lane < LANES; lane++) begin
      path = $sformatf("%sexpect_lane%0d.hex", folder, lane);
      foreach (expect_mem[i])
        expect_mem[i] = '0;
      $readmemh(path, expect_mem);
      golden_data[lane].delete();
      golden_offsets[lane].delete();
      golden_columns[lane] = 0;
      for (int i = 0; i <= MAX_EXPECT; i++) begin
        if (i == MAX_EXPECT)
          bench_fail({path, " is missing or has no end-of-list line"});
        tag = expect_mem[i][39:32];
        if (tag == TAG_LIST_END)
          break;
        case (tag)
          TAG_BYTE:   golden_data[lane].push_back(expect_mem[i]);
          TAG_OFFSET: golden_offsets[lane].push_back(expect_mem[i]);
          TAG_END, TAG_END_ERROR: begin
            golden_data[lane].push_back(expect_mem[i]);
            golden_offsets[lane].push_back(expect_mem[i]);
            golden_columns[lane]++;
          end
          default:
            bench_fail($sformatf("%s line %0d: unknown tag %h", path, i + 1, tag));
        endcase
      end
    end
  endtask

  // ===================================================================
  // Ingress driver
  // ===================================================================
  logic         offer_valid     = 1'b0;
  logic [511:0] offer_data      = '0;
  logic         offer_last      = 1'b0;
  bit           driver_enable   = 1'b0;
  bit           pause_request   = 1'b0;
  bit           restart_pending = 1'b0;
  bit           restart_armed   = 1'b0;
  bit           packet_open     = 1'b0;
  int           beat_index      = 0;
  int           ingress_epoch   = 0;
  int           beats_accepted  = 0;
  realtime      accept_time [$];

  // The master belongs to the NoC domain, so a NoC reset drops its valid
  // at once rather than at the next edge.
  assign s_axis_tvalid = offer_valid & rst_noc_n;
  assign s_axis_tdata  = offer_data;
  assign s_axis_tlast  = offer_last;

  always @(posedge clk_noc) begin : ingress_driver
    bit waiting_header;
    bit gap;
    if (!rst_noc_n) begin
      offer_valid     <= 1'b0;
      offer_data      <= '0;
      offer_last      <= 1'b0;
      packet_open      = 1'b0;
      beat_index       = 0;
      restart_pending  = 1'b0;
      restart_armed    = 1'b0;
    end else begin

      // beat moved
      if (offer_valid && s_axis_tready) begin
        beats_accepted++;
        if (measure_rate || measure_ingress)
          accept_time.push_back($realtime);
        packet_open = !offer_last;
        beat_index++;
      end

      // next beat, unless one is still waiting
      if (!offer_valid || s_axis_tready) begin
        if (!packet_open && restart_pending && restart_armed) begin
          beat_index      = 0;
          restart_pending = 1'b0;
          restart_armed   = 1'b0;
          pause_request   = 1'b0;
          ingress_epoch++;
        end
        waiting_header = !packet_open && (restart_pending || pause_request);
        gap = gap_percent > 0 && (ingress_state % 100) < gap_percent;
        ingress_state = xorshift(ingress_state);
        if (driver_enable && beat_index < beat_count && !waiting_header && !gap) begin
          offer_valid <= 1'b1;
          offer_data  <= ingress_mem[beat_index][511:0];
          offer_last  <= ingress_mem[beat_index][512];
        end else begin
          offer_valid <= 1'b0;
          offer_data  <= '0;
          offer_last  <= 1'b0;
        end
      end
    end
  end

  // ===================================================================
  // Egress receiver
  // ===================================================================
  // Each reset starts the case again from its first beat. The columns of
  // such an epoch compare against the case from its start, and an epoch
  // cut by a reset need not reach the end of the expected lists.
  logic        receive_ready    = 1'b0;
  bit          ready_hold       = 1'b0;
  bit          core_cut_pending = 1'b0;
  int          expect_epoch     = 0;
  int          beats_received   = 0;
  realtime     last_word_time   = 0.0;

  logic [39:0] expect_data      [LANES][$];
  logic [39:0] expect_offsets   [LANES][$];
  logic [31:0] column_bytes     [LANES][$];
  logic [31:0] column_entries   [LANES][$];
  int          column_words     [LANES];
  int          columns_compared [LANES];
  int          epoch_columns    [LANES];
  int          columns_cut      [LANES];
  realtime     word_time        [LANES][$];
  bit          word_is_data     [LANES][$];
  realtime     beat_time        [$];
  logic [7:0]  beat_lanes       [$];
  int          column_first_beat [LANES];
  int          wait_starts      [$];
  int          wait_gaps        [$];

  // A NoC reset resets the receiving end as well.
  assign m_axis_tready = receive_ready & rst_noc_n;

  always @(posedge clk_noc) begin : egress_receiver
    if (!rst_noc_n) begin
      receive_ready <= 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready)
        take_beat();
      if (ready_hold) begin
        receive_ready <= 1'b0;
      end else begin
        receive_ready <= ready_percent >= 100 || (egress_state % 100) < ready_percent;
        egress_state   = xorshift(egress_state);
      end
    end
  end

  // expected streams of a new epoch
  task automatic start_expect_epoch();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_data[lane]    = golden_data[lane];
      expect_offsets[lane] = golden_offsets[lane];
      column_bytes[lane].delete();
      column_entries[lane].delete();
      column_words[lane]  = 0;
      epoch_columns[lane] = 0;
    end
    expect_epoch++;
  endtask

  // open columns that a reset has cut
  task automatic discard_open_columns();
    for (int lane = 0; lane < LANES; lane++)
      if (column_words[lane] > 0) begin
        $display("INFO: %0.3f ns: lane %0d: column %0d of epoch %0d cut after %0d words, discarded",
                 $realtime, lane, epoch_columns[lane], expect_epoch, column_words[lane]);
        columns_cut[lane]++;
      end
  endtask

  task automatic take_beat();
    logic [15:0]  slot_keep;
    logic [2:0]   slot_user;
    bit           closing [LANES];
    bit           any_closing;
    bit           any_last;

    beats_received++;
    if (measure_rate)
      beat_time.push_back($realtime);
    if (measure_wait) begin
      logic [7:0] lanes;
      for (int lane = 0; lane < LANES; lane++)
        lanes[lane] = m_axis_tkeep[16*lane +: 16] != 16'd0;
      beat_lanes.push_back(lanes);
    end
    any_closing = 1'b0;
    any_last    = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_keep     = m_axis_tkeep[16*lane +: 16];
      slot_user     = m_axis_tuser[3*lane +: 3];
      closing[lane] = slot_keep == 16'd0 && slot_user == 3'b111;
      any_closing   = any_closing | closing[lane];
      any_last      = any_last | slot_user[1];
    end

    if (m_axis_tlast !== any_last)
      report_error($sformatf("m_axis_tlast is %b but the slots' last bits give %b", m_axis_tlast, any_last));

    // closing beat after a core reset
    if (any_closing) begin
      if (!core_cut_pending) begin
        report_error("closing word without a core reset");
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (closing[lane] && column_words[lane] == 0)
            report_error($sformatf("lane %0d: closing word but no column of the lane was open", lane));
          if (!closing[lane] && column_words[lane] > 0)
            report_error($sformatf("lane %0d: column open at the core reset has no closing word", lane));
        end
        discard_open_columns();
        start_expect_epoch();
        core_cut_pending = 1'b0;
      end
    end

    for (int lane = 0; lane < LANES; lane++)
      if (!closing[lane])
        take_word(lane, m_axis_tdata[128*lane +: 128], m_axis_tkeep[16*lane +: 16],
                  m_axis_tuser[3*lane +: 3]);
  endtask

  task automatic take_word(int lane, logic [127:0] data, logic [15:0] keep, logic [2:0] user);
    int bytes;
    bit is_offsets;
    bit is_last;
    bit has_error;
    is_offsets = user[0];
    is_last    = user[1];
    has_error  = user[2];

    // empty slot
    if (keep == 16'd0) begin
      if (user != 3'd0)
        report_error($sformatf("lane %0d: word without valid bytes, tuser %b", lane, user));
      else if (data != '0)
        report_error($sformatf("lane %0d: empty slot with nonzero data", lane));
      return;
    end

    // valid bytes from byte 0 up
    bytes = $countones(keep);
    if (keep != 16'((17'd1 << bytes) - 17'd1)) begin
      report_error($sformatf("lane %0d: tkeep %h is not contiguous from byte 0", lane, keep));
      return;
    end
    if (has_error && !is_last)
      report_error($sformatf("lane %0d: error bit without last", lane));

    if (!is_offsets) begin
      if (is_last)
        report_error($sformatf("lane %0d: last bit on a data word", lane));
      for (int k = 0; k < bytes; k++)
        column_bytes[lane].push_back({24'd0, data[8*k +: 8]});
    end else begin
      if (bytes % 4 != 0)
        report_error($sformatf("lane %0d: offsets word with %0d bytes", lane, bytes));
      else if (!is_last && bytes != 16)
        report_error($sformatf("lane %0d: offsets word with %0d bytes before the last", lane, bytes));
      for (int k = 0; k < bytes / 4; k++)
        column_entries[lane].push_back(data[32*k +: 32]);
    end

    if (column_words[lane] == 0)
      column_first_beat[lane] = beats_received - 1;
    column_words[lane]++;
    last_word_time = $realtime;
    if (measure_rate) begin
      word_time[lane].push_back($realtime);
      word_is_data[lane].push_back(!is_offsets);
    end

    if (is_offsets && is_last)
      end_column(lane, has_error);
  endtask

  // ===================================================================
  // Column comparison
  // ===================================================================
  task automatic compare_values(string where, string what, logic [31:0] seen[$], logic [31:0] wanted[$]);
    int count;
    count = seen.size() < wanted.size() ? seen.size() : wanted.size();
    for (int k = 0; k < count; k++)
      if (seen[k] !== wanted[k]) begin
        report_error($sformatf("%s: %s %0d is %h, expected %h", where, what, k, seen[k], wanted[k]));
        return;
      end
    if (seen.size() != wanted.size())
      report_error($sformatf("%s: %0d %s values seen, %0d expected", where, seen.size(), what, wanted.size()));
  endtask

  task automatic end_column(int lane, bit has_error);
    string       where;
    logic [39:0] entry;
    logic [31:0] wanted_entries [$];
    logic [31:0] wanted_bytes   [$];
    logic [7:0]  offsets_end;
    logic [7:0]  data_end;
    logic [7:0]  seen_end;
    where    = $sformatf("lane %0d column %0d of epoch %0d", lane, epoch_columns[lane], expect_epoch);
    seen_end = has_error ? TAG_END_ERROR : TAG_END;

    if (expect_offsets[lane].size() == 0) begin
      report_error({where, ": column not expected"});
    end else begin

      // expected column from both streams
      offsets_end = 8'h00;
      while (expect_offsets[lane].size() > 0) begin
        entry = expect_offsets[lane].pop_front();
        if (entry[39:32] != TAG_OFFSET) begin
          offsets_end = entry[39:32];
          break;
        end
        wanted_entries.push_back(entry[31:0]);
      end
      data_end = 8'h00;
      while (expect_data[lane].size() > 0) begin
        entry = expect_data[lane].pop_front();
        if (entry[39:32] != TAG_BYTE) begin
          data_end = entry[39:32];
          break;
        end
        wanted_bytes.push_back({24'd0, entry[7:0]});
      end

      compare_values(where, "offsets entry", column_entries[lane], wanted_entries);
      compare_values(where, "data byte", column_bytes[lane], wanted_bytes);
      if (offsets_end != data_end)
        report_error({where, ": expected streams out of step"});
      else if (seen_end != offsets_end)
        report_error($sformatf("%s: end tag %h, expected %h", where, seen_end, offsets_end));
    end

    if (measure_wait)
      note_wait_column(lane);
    columns_compared[lane]++;
    epoch_columns[lane]++;
    column_bytes[lane].delete();
    column_entries[lane].delete();
    column_words[lane] = 0;
  endtask

  function automatic bit all_expected_seen();
    for (int lane = 0; lane < LANES; lane++)
      if (expect_offsets[lane].size() > 0 || expect_data[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ===================================================================
  // Watchdog
  // ===================================================================
  int      quiet_cycles = 0;
  realtime time_limit   = 1.0e6;

  always @(posedge clk_noc) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || !rst_noc_n || !rst_core_n)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;
    if (quiet_cycles == QUIET_LIMIT) begin
      show_progress();
      bench_fail($sformatf("no transfer on either port for %0d NoC cycles", QUIET_LIMIT));
    end
    if ($realtime > time_limit) begin
      show_progress();
      bench_fail("run time limit reached");
    end
  end

  task automatic show_progress();
    $display("INFO: ingress epoch %0d beat %0d of %0d, %0d beats accepted, %0d egress beats",
             ingress_epoch, beat_index, beat_count, beats_accepted, beats_received);
    for (int lane = 0; lane < LANES; lane++)
      $display("INFO: lane %0d: %0d columns compared, %0d expected entries left, %0d words open",
               lane, columns_compared[lane], expect_offsets[lane].size() + expect_data[lane].size(),
               column_words[lane]);
  endtask

  // ===================================================================
  // Reset checks
  // ===================================================================
  // The rules are checked on NoC edges in the same scheduling region as
  // the design's registers, so each sample is the value before the edge.
  int core_low_edges     = 0;
  int core_release_edges = 0;
  int noc_low_edges      = 0;
  int noc_release_edges  = 0;
  bit core_reset_seen    = 1'b0;
  bit first_ready_open   = 1'b0;
  bit header_expected    = 1'b0;

  always @(posedge clk_noc) begin : reset_monitor

    // core reset alone
    if (!rst_core_n && rst_noc_n) begin
      core_low_edges++;
      core_release_edges = 0;
      core_reset_seen    = 1'b1;
      if (core_low_edges >= 4 && s_axis_tready)
        report_error($sformatf("s_axis_tready high %0d NoC edges into the core reset", core_low_edges));
      if (core_low_edges >= 4 && !s_axis_tready)
        restart_armed = restart_pending;
    end else if (core_reset_seen) begin
      core_low_edges = 0;
      core_release_edges++;
      if (core_release_edges <= 2 && s_axis_tready)
        report_error("s_axis_tready high before the core side could leave reset");
    end

    // NoC reset
    // The NoC side leaves reset at the second edge after the pin rises,
    // and the core's state reaches s_axis_tready through two more flops,
    // so ready is seen high at the fifth edge at the earliest. Only a NoC
    // clock slower than the core side's own release makes that bound
    // exact.
    if (!rst_noc_n) begin
      noc_low_edges++;
      noc_release_edges = 0;
      if (noc_low_edges >= 2 && s_axis_tready)
        report_error("s_axis_tready high during the NoC reset");
      if (noc_low_edges >= 2 && m_axis_tvalid)
        report_error("m_axis_tvalid high during the NoC reset");
    end else begin
      noc_low_edges = 0;
      noc_release_edges++;
      if (noc_release_edges <= 4 && s_axis_tready)
        report_error($sformatf("s_axis_tready high at NoC edge %0d after the reset, before both domains could leave it",
                               noc_release_edges));
    end

    // first cycle of s_axis_tready after a reset
    if (first_ready_open && rst_noc_n && rst_core_n && s_axis_tready) begin
      first_ready_open = 1'b0;
      if (!s_axis_tvalid)
        report_error("no beat offered in the first cycle of s_axis_tready after reset");
      else if (header_expected && (s_axis_tdata !== ingress_mem[0][511:0] || s_axis_tlast !== ingress_mem[0][512]))
        report_error("the beat in the first cycle of s_axis_tready after reset is not the case's first header");
      else
        $display("INFO: %0.3f ns: beat accepted in the first cycle of s_axis_tready after reset", $realtime);
    end
  end

  // ===================================================================
  // Sequencing helpers
  // ===================================================================
  // Steps wait for an edge and then a little more, so that they read
  // settled values and change pins away from any clock edge.
  task automatic next_cycle();
    @(posedge clk_noc);
    #0.05;
  endtask

  task automatic noc_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_for_beat(int epoch, int index);
    int cycles;
    cycles = 0;
    while (ingress_epoch < epoch || (ingress_epoch == epoch && beat_index < index)) begin
      next_cycle();
      if (++cycles > 200000)
        bench_fail($sformatf("ingress beat %0d of epoch %0d never reached", index, epoch));
    end
  endtask

  function automatic int beats_left_in_packet();
    for (int i = beat_index; i < beat_count; i++)
      if (ingress_mem[i][512])
        return i - beat_index + 1;
    return 0;
  endfunction

  // words a lane still owes to its open column
  function automatic int words_to_come(int lane);
    int bytes;
    int entries;
    if (column_words[lane] == 0)
      return 0;
    bytes = -column_bytes[lane].size();
    for (int k = 0; k < expect_data[lane].size(); k++) begin
      if (expect_data[lane][k][39:32] != TAG_BYTE)
        break;
      bytes++;
    end
    entries = -column_entries[lane].size();
    for (int k = 0; k < expect_offsets[lane].size(); k++) begin
      if (expect_offsets[lane][k][39:32] != TAG_OFFSET)
        break;
      entries++;
    end
    return bytes / 16 + entries / 4;
  endfunction

  // A column with 24 words to come cannot finish in the egress FIFO and
  // the lane's own buffers while the egress is held, so it is still open
  // when the reset arrives and must get a closing word.
  function automatic bit long_column_open();
    for (int lane = 0; lane < LANES; lane++)
      if (words_to_come(lane) >= 24)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ingress_ready_to_cut(bit inside_packet, int beats_left);
    return !inside_packet || (packet_open && beats_left_in_packet() >= beats_left);
  endfunction

  // Cut with a core reset while a long column is open and an egress beat
  // waits on m_axis_tready held low. A cut inside a packet keeps at least
  // four ingress beats to go, since up to three more can move before
  // s_axis_tready falls and the rest must reach the packet tracker.
  task automatic cut_with_core_reset(bit inside_packet);
    int tries;
    tries = 0;
    forever begin
      next_cycle();
      if (long_column_open() && ingress_ready_to_cut(inside_packet, 6)) begin
        ready_hold = 1'b1;
        noc_cycles(2);
        if (m_axis_tvalid && long_column_open() && ingress_ready_to_cut(inside_packet, 4))
          break;
        ready_hold = 1'b0;
      end
      if (++tries > 20000)
        bench_fail("no moment with a long column open to cut with the core reset");
    end
    pulse_core_reset(!inside_packet);
  endtask

  task automatic wait_for_ready();
    int cycles;
    cycles = 0;
    while (first_ready_open) begin
      next_cycle();
      if (++cycles > 2000)
        bench_fail("s_axis_tready did not rise after reset");
    end
  endtask

  // The driver restarts the case once the reset has lowered s_axis_tready,
  // so the next case's header can never be taken and dropped by the reset.
  task automatic pulse_core_reset(bit header_first);
    realtime release_time;
    #0.3;
    $display("INFO: %0.3f ns: rst_core_n asserted, m_axis_tvalid %b, %0d beats left in the ingress packet",
             $realtime, m_axis_tvalid, packet_open ? beats_left_in_packet() : 0);
    rst_core_n       = 1'b0;
    core_cut_pending = 1'b1;
    restart_pending  = 1'b1;
    release_time     = $realtime + RESET_CORE_CYCLES * core_period;
    while ($realtime < release_time)
      next_cycle();
    #0.3;
    header_expected  = header_first;
    first_ready_open = 1'b1;
    rst_core_n       = 1'b1;
    $display("INFO: %0.3f ns: rst_core_n released", $realtime);
    wait_for_ready();
  endtask

  // Shortest allowed pulse, placed a quarter period after a clk_core edge
  // so that it falls well away from both edges
  task automatic pulse_core_reset_minimum();
    @(posedge clk_core);
    #(core_period / 4.0);
    if (s_axis_tready)
      bench_fail("s_axis_tready high at the cut, so the ingress FIFO is not full");
    $display("INFO: %0.3f ns: rst_core_n asserted for %0d core cycles with s_axis_tready low",
             $realtime, RESET_MIN_CYCLES);
    rst_core_n       = 1'b0;
    core_cut_pending = 1'b1;
    restart_pending  = 1'b1;
    #(RESET_MIN_CYCLES * core_period);
    header_expected  = 1'b0;
    first_ready_open = 1'b1;
    rst_core_n       = 1'b1;
    $display("INFO: %0.3f ns: rst_core_n released", $realtime);
    wait_for_ready();
  endtask

  // ===================================================================
  // Runs
  // ===================================================================
  task automatic run_core_reset();
    driver_enable = 1'b1;

    // cut 1: inside a packet, the egress held
    wait_for_beat(0, beat_count / 2);
    cut_with_core_reset(1'b1);
    noc_cycles(40);
    ready_hold = 1'b0;

    // cut 2: between packets, the next case's header waiting
    wait_for_beat(1, beat_count * 2 / 3);
    pause_request = 1'b1;
    do
      next_cycle();
    while (packet_open || offer_valid);
    cut_with_core_reset(1'b0);
    noc_cycles(40);
    ready_hold = 1'b0;
  endtask

  // The egress is held until s_axis_tready has stayed low with a beat
  // offered for eight NoC cycles, inside a packet with a long column
  // open, and the minimum pulse must then drain the full ingress FIFO.
  // Ready is low outside a reset only while the write side sees the FIFO
  // full, and a read reaches that side within three NoC edges, so eight
  // cycles mean that the core side has stopped reading with all eight
  // entries written.
  task automatic run_reset_drain();
    int stalled_cycles;
    int tries;
    int attempts;
    driver_enable = 1'b1;
    wait_for_beat(0, beat_count / 2);

    // Each stall that comes at the wrong moment is let go for a different
    // number of cycles, so that the next stall falls elsewhere in a packet.
    stalled_cycles = 0;
    tries          = 0;
    attempts       = 0;
    ready_hold     = 1'b1;
    forever begin
      next_cycle();
      stalled_cycles = s_axis_tvalid && !s_axis_tready ? stalled_cycles + 1 : 0;
      if (stalled_cycles >= STALL_CYCLES) begin
        if (long_column_open() && ingress_ready_to_cut(1'b1, 4))
          break;
        ready_hold = 1'b0;
        noc_cycles(4 + 5 * (attempts++ % 8));
        ready_hold     = 1'b1;
        stalled_cycles = 0;
      end
      if (++tries > 20000)
        bench_fail("ingress never stalled inside a packet with a long column open");
    end

    pulse_core_reset_minimum();
    noc_cycles(40);
    ready_hold = 1'b0;
  endtask

  task automatic run_noc_reset();
    realtime release_time;
    int      cycles;
    driver_enable = 1'b1;

    // cut inside a packet
    wait_for_beat(0, beat_count / 2);
    cycles = 0;
    while (!packet_open) begin
      next_cycle();
      if (++cycles > 4000)
        bench_fail("no open packet to cut with the NoC reset");
    end

    #0.3;
    $display("INFO: %0.3f ns: rst_noc_n asserted, m_axis_tvalid %b", $realtime, m_axis_tvalid);
    rst_noc_n = 1'b0;
    discard_open_columns();
    start_expect_epoch();
    ingress_epoch++;
    release_time = $realtime + RESET_CORE_CYCLES * core_period;
    while ($realtime < release_time)
      next_cycle();

    // the driver offers the case's first header from the first edge on
    #0.3;
    header_expected  = 1'b1;
    first_ready_open = 1'b1;
    rst_noc_n        = 1'b1;
    $display("INFO: %0.3f ns: rst_noc_n released", $realtime);
    wait_for_ready();
  endtask

  // ===================================================================
  // Throughput figures
  // ===================================================================
  task automatic report_rate();
    realtime window_begin;
    realtime window_end;
    real     window_cycles;
    real     rate;
    real     slowest_rate;
    int      slowest_lane;
    int      words [LANES];
    int      data_words [LANES];
    int      beats;

    // steady state: every lane has started and none has finished
    window_begin = 0.0;
    window_end   = 1.0e12;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_time[lane].size() == 0)
        bench_fail($sformatf("lane %0d sent no word in the workload", lane));
      if (word_time[lane][0] > window_begin)
        window_begin = word_time[lane][0];
      if (word_time[lane][$] < window_end)
        window_end = word_time[lane][$];
    end
    window_begin += 200 * core_period;
    window_end   -= 100 * core_period;
    window_cycles = (window_end - window_begin) / core_period;
    if (window_cycles < WINDOW_MIN_CYCLES)
      report_error($sformatf("steady-state window of %0.0f core cycles is below %0d",
                             window_cycles, WINDOW_MIN_CYCLES));

    slowest_rate = 1.0e9;
    slowest_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane]      = 0;
      data_words[lane] = 0;
      for (int k = 0; k < word_time[lane].size(); k++)
        if (word_time[lane][k] > window_begin && word_time[lane][k] <= window_end) begin
          words[lane]++;
          if (word_is_data[lane][k])
            data_words[lane]++;
        end
      rate = words[lane] * 1000.0 / window_cycles;
      $display("INFO: lane %0d: %0d words (%0d data) in %0.1f core cycles, %0.2f words per 1,000 cycles",
               lane, words[lane], data_words[lane], window_cycles, rate);
      if (rate < slowest_rate) begin
        slowest_rate = rate;
        slowest_lane = lane;
      end
    end

    beats = 0;
    foreach (beat_time[k])
      if (beat_time[k] > window_begin && beat_time[k] <= window_end)
        beats++;
    $display("INFO: %0d egress beats in the window, %0.1f per 1,000 NoC cycles",
             beats, beats * 1000.0 * noc_period / (window_end - window_begin));
    beats = 0;
    foreach (accept_time[k])
      if (accept_time[k] > window_begin && accept_time[k] <= window_end)
        beats++;
    $display("INFO: %0d ingress beats in the window, last at %0.1f ns", beats, accept_time[$]);
    $display("INFO: slowest lane %0d", slowest_lane);
    $display("FIGURE steady_begin_ns %0.1f", window_begin);
    $display("FIGURE steady_end_ns %0.1f", window_end);
    $display("FIGURE words_per_kcycle %0d", $rtoi(slowest_rate + 0.5));
    $display("FIGURE data_words_per_kcycle %0d",
             $rtoi(data_words[slowest_lane] * 1000.0 / window_cycles + 0.5));
    $display("FIGURE offsets_words_per_kcycle %0d",
             $rtoi((words[slowest_lane] - data_words[slowest_lane]) * 1000.0 / window_cycles + 0.5));
  endtask

  // ===================================================================
  // Ingress rate
  // ===================================================================
  // While every lane takes its beats back to back, the parser pops one
  // beat a core cycle and the ingress FIFO passes one a core cycle, so
  // the NoC side accepts at that rate. The window leaves out the fills at
  // the start and the drain at the end.
  task automatic check_ingress_rate();
    realtime first;
    realtime last;
    real     cycles;
    int      beats;
    if (accept_time.size() < 4 * RATE_MARGIN_BEATS)
      bench_fail($sformatf("%0d ingress beats, too few for the rate window", accept_time.size()));
    first  = accept_time[RATE_MARGIN_BEATS];
    last   = accept_time[accept_time.size() - 1 - RATE_MARGIN_BEATS];
    beats  = accept_time.size() - 1 - 2 * RATE_MARGIN_BEATS;
    cycles = (last - first) / core_period;
    $display("INFO: %0d ingress beats in %0.1f core cycles", beats, cycles);
    if (beats < RATE_MIN_PER_CYCLE * cycles)
      report_error($sformatf("ingress took %0.3f beats a core cycle, %0.2f expected",
                             beats / cycles, RATE_MIN_PER_CYCLE));
  endtask

  // ===================================================================
  // Configuration wait
  // ===================================================================
  // A column of one 8-byte row opens a pair and one of 12 bytes closes
  // it. The gap between their first words is taken in egress beats, which
  // count core cycles while some lane has a word in each of them.
  task automatic note_wait_column(int lane);
    int         first;
    logic [7:0] streaming;
    if (column_entries[lane].size() != 2)
      return;
    first = column_first_beat[lane];
    case (column_entries[lane][1] - column_entries[lane][0])
      WAIT_FIRST_BYTES: wait_starts.push_back(first);
      WAIT_SECOND_BYTES: begin
        if (wait_starts.size() == 0) begin
          report_error($sformatf("lane %0d: pair closed with none open", lane));
          return;
        end
        streaming = '1;
        for (int k = wait_starts[0]; k <= first; k++)
          streaming &= beat_lanes[k];
        if (streaming == 8'd0)
          report_error($sformatf("no lane has a word in every egress beat from %0d to %0d", wait_starts[0], first));
        wait_gaps.push_back(first - wait_starts.pop_front());
      end
      default: ;
    endcase
  endtask

  // A write to lane B waits four cycles after a beat has moved to B, and
  // only for the dispatch register to empty after a beat to another lane.
  // The pair with B's own fill ahead of the write must therefore open
  // further than the pair with the fill to lane D.
  task automatic check_config_wait();
    if (wait_gaps.size() != 2 * WAIT_PAIRS) begin
      report_error($sformatf("%0d timed pairs, %0d expected", wait_gaps.size(), 2 * WAIT_PAIRS));
      return;
    end
    for (int k = 0; k < WAIT_PAIRS; k++) begin
      $display("INFO: write %0d: %0d cycles behind a fill to its lane, %0d behind one to another lane",
               k, wait_gaps[2*k], wait_gaps[2*k + 1]);
      if (wait_gaps[2*k] - wait_gaps[2*k + 1] < WAIT_EXTRA_CYCLES)
        report_error($sformatf("write %0d: the fill to its own lane held it %0d cycles longer, at least %0d expected",
                               k, wait_gaps[2*k] - wait_gaps[2*k + 1], WAIT_EXTRA_CYCLES));
    end
  endtask

  // ===================================================================
  // Main sequence
  // ===================================================================
  initial begin : sequencer

    // settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_name = {"top_", test_name};
    case (test_name)
      "workload": begin
        case_name    = "top_sustained";
        measure_rate = 1'b1;
      end
      "backpressure": begin
        case_name     = "top_mixed";
        ready_percent = 45;
        gap_percent   = 30;
      end
      "core_reset": begin
        case_name = "top_reset_traffic";
      end
      "reset_drain": begin
        case_name = "top_reset_traffic";
      end
      "noc_reset": begin
        case_name     = "top_reset_traffic";
        ready_percent = 80;
        gap_percent   = 10;
      end
      "malformed": begin
        ready_percent = 70;
        gap_percent   = 15;
      end
      "unaligned_rows": begin
        ready_percent = 85;
        gap_percent   = 10;
      end
      "dispatch_rate": begin
        measure_ingress = 1'b1;
      end
      "config_wait": begin
        measure_wait = 1'b1;
      end
      default: ;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    ingress_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    egress_state  = seed * 32'h85EB_CA6B + 32'h0BAD_5EED;
    if (ingress_state == 0) ingress_state = 1;
    if (egress_state == 0)  egress_state  = 1;
    $display("INFO: test %s, case %s, seed %0d, core period %0.3f ns, egress ready %0d%%, ingress gaps %0d%%",
             test_name, case_name, seed, core_period, ready_percent, gap_percent);

    load_case();
    time_limit = 100000.0 + 60.0 * beat_count;
    for (int lane = 0; lane < LANES; lane++) begin
      columns_compared[lane] = 0;
      columns_cut[lane]      = 0;
    end
    start_expect_epoch();

    // power-on reset of both domains
    repeat (RESET_CORE_CYCLES + 4) @(posedge clk_core);
    #0.3;
    header_expected  = 1'b1;
    first_ready_open = 1'b1;
    rst_noc_n        = 1'b1;
    rst_core_n       = 1'b1;
    reset_end_time   = $realtime;

    case (test_name)
      "core_reset":  run_core_reset();
      "reset_drain": run_reset_drain();
      "noc_reset":   run_noc_reset();
      default:       driver_enable = 1'b1;
    endcase

    // every beat sent and every expected column seen
    while (!(beat_index == beat_count && !offer_valid && all_expected_seen()))
      next_cycle();
    noc_cycles(DRAIN_CYCLES);

    for (int lane = 0; lane < LANES; lane++)
      if (column_words[lane] > 0)
        report_error($sformatf("lane %0d: %0d words of an unfinished column at the end",
                               lane, column_words[lane]));
    if (core_cut_pending)
      report_error("no closing beat after the core reset");

    for (int lane = 0; lane < LANES; lane++)
      $display("INFO: lane %0d: %0d columns compared over %0d epochs, %0d cut by reset, %0d in the case",
               lane, columns_compared[lane], expect_epoch, columns_cut[lane], golden_columns[lane]);
    $display("FIGURE cycles %0d", $rtoi((last_word_time - reset_end_time) / core_period));
    if (measure_rate)
      report_rate();
    if (measure_ingress)
      check_ingress_rate();
    if (measure_wait)
      check_config_wait();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
