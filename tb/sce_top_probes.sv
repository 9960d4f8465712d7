// ---------------------------------------------------------------------
// sce_top_probes.sv  Core-edge and ingress drain monitors of the top
// ---------------------------------------------------------------------
`timescale 1ns / 1ps

module sce_top_probes (
  input logic          clk_core,
  input logic          clk_noc,
  input logic          core_reset,
  input logic          noc_reset_in_core,

  input logic          s_axis_tlast,
  input logic [511:0]  s_axis_tdata,
  input logic          ingress_push,
  input logic          ingress_pop,
  input logic          ingress_empty,
  input logic [512:0]  ingress_data,
  input logic [3:0]    ingress_write_pointer,
  input logic [3:0]    ingress_read_pointer,

  input logic          egress_push,
  input logic [1087:0] egress_data,
  input logic [7:0]    merge_moved,
  input logic          merge_closing,
  input logic          beat_load,
  input logic          beat_data_load,
  input logic          cfg_capture
);

  // ===================================================================
  // Errors
  // ===================================================================
  // A violation ends the run at once, since the testbench's own verdict
  // knows nothing of the probes.
  task automatic probe_fail(string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ===================================================================
  // Core-edge monitor
  // ===================================================================
  // The core reset asserts between clk_core edges. Registers that it does
  // not clear must still see their inputs change only at clk_core edges,
  // or a reset falling close to an edge would catch some of their flops
  // and miss others. With zero delays a change at any other time can only
  // come from an asynchronous reset path.
  realtime core_edge_time = 0.0;
  realtime core_period    = 0.0;

  always @(posedge clk_core) begin
    core_period    = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  task automatic check_core_edge(string what);
    if ($realtime > 0.0 && $realtime != core_edge_time)
      probe_fail($sformatf("%s changed %0.3f ns after the last clk_core edge", what,
                           $realtime - core_edge_time));
  endtask

  // ingress read side, egress write side, merge and dispatch loads
  always @(ingress_pop)  check_core_edge("ingress FIFO pop");
  always @(ingress_data) check_core_edge("ingress FIFO read data");
  always @(egress_push)  check_core_edge("egress FIFO push");
  always @(egress_data)  check_core_edge("egress FIFO write data");

  always @(merge_moved, merge_closing)
    check_core_edge("merge open-column update");

  always @(beat_load, beat_data_load, cfg_capture)
    check_core_edge("dispatch data or configuration load");

  // ===================================================================
  // Ingress drain
  // ===================================================================
  // Whatever the reset, the ingress FIFO must be empty by the first edge
  // that the parser takes out of reset, and the first beat it then reads
  // must be the first beat written after the reset.
  bit           write_open    = 1'b0;
  bit           write_seen    = 1'b0;
  logic [512:0] first_written = '0;

  // Beats taken while the core side is still in reset are drained, so
  // the first one written after it is taken only once core_reset is low.
  always @(posedge clk_noc) begin : first_write
    if (core_reset) begin
      write_open = 1'b1;
      write_seen = 1'b0;
    end else if (write_open && ingress_push) begin
      write_open    = 1'b0;
      write_seen    = 1'b1;
      first_written = {s_axis_tlast, s_axis_tdata};
    end
  end

  bit      core_side_reset = 1'b0;
  bit      first_pop_open  = 1'b0;
  int      drained_entries = 0;
  realtime last_drain_time = 0.0;

  always @(posedge clk_core) begin : drain_monitor
    if (core_reset) begin
      if (!core_side_reset) begin
        drained_entries = 0;
        last_drain_time = 0.0;
        if (!noc_reset_in_core && ingress_write_pointer != ingress_read_pointer)
          $display("INFO: %0.3f ns: core side in reset with %0d entries in the ingress FIFO",
                   $realtime, 4'(ingress_write_pointer - ingress_read_pointer));
      end
      core_side_reset = 1'b1;
      first_pop_open  = 1'b0;
      if (ingress_pop && !noc_reset_in_core) begin
        drained_entries++;
        last_drain_time = $realtime;
      end
    end else if (core_side_reset) begin
      core_side_reset = 1'b0;
      first_pop_open  = 1'b1;
      if (!ingress_empty || ingress_read_pointer != ingress_write_pointer)
        probe_fail($sformatf("ingress FIFO holds %0d entries as the core side leaves reset",
                             4'(ingress_write_pointer - ingress_read_pointer)));
      else if (drained_entries > 0)
        $display("INFO: %0.3f ns: %0d ingress entries dropped in the reset, the last %0.0f core cycles before it ended",
                 $realtime, drained_entries, ($realtime - last_drain_time) / core_period);
    end else if (first_pop_open && ingress_pop) begin
      first_pop_open = 1'b0;
      if (!write_seen)
        probe_fail($sformatf("first ingress beat read after the reset, header %h, was written before it",
                             ingress_data[31:0]));
      else if (ingress_data !== first_written)
        probe_fail($sformatf("first ingress beat read after the reset has header %h, not %h as written",
                             ingress_data[31:0], first_written[31:0]));
    end
  end

endmodule

// ===================================================================
// Binding
// ===================================================================
// The probes reach the top's internal nets, which the sign-off bench may
// not, so only the project's own top bench compiles this file.
bind sce_top sce_top_probes u_probes (
  .clk_core              (clk_core),
  .clk_noc               (clk_noc),
  .core_reset            (core_reset),
  .noc_reset_in_core     (noc_reset_in_core),
  .s_axis_tlast          (s_axis_tlast),
  .s_axis_tdata          (s_axis_tdata),
  .ingress_push          (ingress_push),
  .ingress_pop           (ingress_pop),
  .ingress_empty         (ingress_empty),
  .ingress_data          (ingress_data),
  .ingress_write_pointer (u_ingress_fifo.wr_bin),
  .ingress_read_pointer  (u_ingress_fifo.rd_bin),
  .egress_push           (egress_push),
  .egress_data           (egress_data),
  .merge_moved           (u_merge.moved),
  .merge_closing         (u_merge.closing),
  .beat_load             (beat_load),
  .beat_data_load        (beat_data_load),
  .cfg_capture           (cfg_capture)
);
