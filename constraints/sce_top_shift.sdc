# ---------------------------------------------------------------------
# sce_top_shift.sdc  Top constraints in scan shift mode
# ---------------------------------------------------------------------
# Times in ps, capacitances in fF.

# =====================================================================
# Clocks
# =====================================================================
# The tester drives both clock pins at 100 MHz while shifting.
set core_period 10000
set noc_period  10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc  -period $noc_period  [get_ports clk_noc]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_noc]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_noc}]

# =====================================================================
# Mode
# =====================================================================
# Shift mode: test mode is high, so the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case analysis, so that its setup and hold into every
# scan flop, clock gate and lane are timed against the shift clocks.

# =====================================================================
# Derates
# =====================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =====================================================================
# Port electrical environment
# =====================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =====================================================================
# NoC ingress and egress on clk_noc
# =====================================================================
set noc_outside [at_mean_arrival clk_noc]
set noc_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set noc_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast}]

set_input_delay  {*}$noc_outside -max 400 $noc_inputs
set_input_delay  {*}$noc_outside -min 0   $noc_inputs
set_output_delay {*}$noc_outside -max 450 $noc_outputs
set_output_delay {*}$noc_outside -min 0   $noc_outputs

# =====================================================================
# Test ports
# =====================================================================
# A tenth of the period lies outside the block. Chains 0 to 35 shift
# on clk_core (the lanes' chains and the top's own core chains), and
# chains 36 and 37 on clk_noc.
set core_outside [at_mean_arrival clk_core]
set core_test    [expr {0.10 * $core_period}]
set noc_test     [expr {0.10 * $noc_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set noc_scan_in   [get_ports {scan_in[36] scan_in[37]}]
set noc_scan_out  [get_ports {scan_out[36] scan_out[37]}]

set_input_delay  {*}$core_outside -max $core_test [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0          [get_ports {scan_en test_mode}]
set_input_delay  {*}$noc_outside  -max $noc_test  -add_delay [get_ports scan_en]
set_input_delay  {*}$noc_outside  -min 0          -add_delay [get_ports scan_en]
set_input_delay  {*}$core_outside -max $core_test $core_scan_in
set_input_delay  {*}$core_outside -min 0          $core_scan_in
set_output_delay {*}$core_outside -max $core_test $core_scan_out
set_output_delay {*}$core_outside -min 0          $core_scan_out
set_input_delay  {*}$noc_outside  -max $noc_test  $noc_scan_in
set_input_delay  {*}$noc_outside  -min 0          $noc_scan_in
set_output_delay {*}$noc_outside  -max $noc_test  $noc_scan_out
set_output_delay {*}$noc_outside  -min 0          $noc_scan_out

# scan_en reaches the registers and clock gates of both clocks, and
# each clock times it from its own input delay above. A path that
# leaves on one clock's delay and ends at the other clock's register
# counts one clock's tree against the other's and is no real crossing.
# Such paths keep a bound of one shift period and have no hold relation.

# clk_noc's delay into clk_core registers and the lanes
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_noc] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold \
    -from [get_clocks clk_noc] -through [get_ports scan_en] -to [get_clocks clk_core]

# clk_core's delay into clk_noc registers and gates
set_max_delay -ignore_clock_latency $noc_period \
    -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_noc]
set_false_path -hold \
    -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_noc]

# =====================================================================
# Resets
# =====================================================================
# Test mode passes both reset pins around their synchronizers, so here
# they reach registers directly and are driven by the tester like the
# other test inputs. They stay asynchronous to both clocks, so their
# paths are bounded by one period of the receiving clock instead of
# being timed to an edge, and have no hold relation. The input delay of
# 0 on the ideal clock only marks the pins as constrained. It carries no
# reference pin, whose clock latency would count into the bound.
set reset_pins [get_ports {rst_core_n rst_noc_n}]
set_input_delay -clock clk_core 0 $reset_pins
set_max_delay -ignore_clock_latency $core_period -from $reset_pins -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $noc_period  -from $reset_pins -to [get_clocks clk_noc]
set_false_path -hold -from $reset_pins

# =====================================================================
# Crossings in the ingress FIFO, clk_noc to clk_core
# =====================================================================
# Gray pointer bound, as in the functional mode
set pointer_bound 1000

# The write pointer is Gray coded and enters a two-flop synchronizer. Its
# bits must arrive within one cycle of each other, so every pointer path
# keeps the functional clk_noc period as its bound, whichever clock
# captures it, and has no hold relation.
set_max_delay -ignore_clock_latency $pointer_bound \
    -from [get_cells {u_ingress_fifo.wr_gray*}] -to [get_cells {u_ingress_fifo.u_wr_gray_sync.meta*}]
set_false_path -hold \
    -from [get_cells {u_ingress_fifo.wr_gray*}] -to [get_cells {u_ingress_fifo.u_wr_gray_sync.meta*}]

# The read pointer goes back to the write side the same way.
set_max_delay -ignore_clock_latency $pointer_bound \
    -from [get_cells {u_ingress_fifo.rd_gray*}] -to [get_cells {u_ingress_fifo.u_rd_gray_sync.meta*}]
set_false_path -hold \
    -from [get_cells {u_ingress_fifo.rd_gray*}] -to [get_cells {u_ingress_fifo.u_rd_gray_sync.meta*}]

# An entry is read only after its write pointer has passed the
# synchronizer, so the stored words are stable for at least two
# clk_core edges. Bounded by one clk_core period, no hold relation.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells {u_ingress_fifo.g_entry*word*}] -to [get_clocks clk_core]
set_false_path -hold \
    -from [get_cells {u_ingress_fifo.g_entry*word*}] -to [get_clocks clk_core]

# =====================================================================
# Crossings in the egress FIFO, clk_core to clk_noc
# =====================================================================
# Gray write pointer into the clk_noc synchronizer.
set_max_delay -ignore_clock_latency $pointer_bound \
    -from [get_cells {u_egress_fifo.wr_gray*}] -to [get_cells {u_egress_fifo.u_wr_gray_sync.meta*}]
set_false_path -hold \
    -from [get_cells {u_egress_fifo.wr_gray*}] -to [get_cells {u_egress_fifo.u_wr_gray_sync.meta*}]

# Gray read pointer back into the clk_core synchronizer.
set_max_delay -ignore_clock_latency $pointer_bound \
    -from [get_cells {u_egress_fifo.rd_gray*}] -to [get_cells {u_egress_fifo.u_rd_gray_sync.meta*}]
set_false_path -hold \
    -from [get_cells {u_egress_fifo.rd_gray*}] -to [get_cells {u_egress_fifo.u_rd_gray_sync.meta*}]

# The stored beat drives the egress ports through the read select only
# after its write pointer has been synchronized, so it is stable while
# presented. Bounded by one clk_noc period, which includes the 450 ps of
# output delay, and no hold relation.
set_max_delay -ignore_clock_latency $noc_period \
    -from [get_cells {u_egress_fifo.g_entry*word*}] -to [get_clocks clk_noc]
set_false_path -hold \
    -from [get_cells {u_egress_fifo.g_entry*word*}] -to [get_clocks clk_noc]

# =====================================================================
# Core state seen from the NoC side
# =====================================================================
# core_active is a level that enters a two-flop synchronizer on clk_noc.
set_max_delay -ignore_clock_latency $noc_period \
    -from [get_cells {core_active*}] -to [get_cells {u_core_active_sync.meta*}]
set_false_path -hold \
    -from [get_cells {core_active*}] -to [get_cells {u_core_active_sync.meta*}]
