# ---------------------------------------------------------------------
# sce_top_func.sdc  Top constraints in functional mode
# ---------------------------------------------------------------------
# Times in ps, capacitances in fF.

# =====================================================================
# Clocks
# =====================================================================
set core_period 1176
set noc_period  1000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc  -period $noc_period  [get_ports clk_noc]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_noc}]

# =====================================================================
# Mode
# =====================================================================
# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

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
set_input_delay  {*}$core_outside -max $core_test $core_scan_in
set_input_delay  {*}$core_outside -min 0          $core_scan_in
set_output_delay {*}$core_outside -max $core_test $core_scan_out
set_output_delay {*}$core_outside -min 0          $core_scan_out
set_input_delay  {*}$noc_outside  -max $noc_test  $noc_scan_in
set_input_delay  {*}$noc_outside  -min 0          $noc_scan_in
set_output_delay {*}$noc_outside  -max $noc_test  $noc_scan_out
set_output_delay {*}$noc_outside  -min 0          $noc_scan_out

# =====================================================================
# Resets
# =====================================================================
# Both reset pins are asynchronous and reach the registers only through
# reset synchronizers in each domain. Their paths are bounded by one
# period of the receiving clock instead of being timed to an edge, and
# the synchronizers make hold meaningless on them. The input delay of 0
# on the ideal clock only marks the pins as constrained. It carries no
# reference pin, whose clock latency would count into the bound.
set reset_pins [get_ports {rst_core_n rst_noc_n}]
set_input_delay -clock clk_core 0 $reset_pins
set_max_delay -ignore_clock_latency $core_period -from $reset_pins -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $noc_period  -from $reset_pins -to [get_clocks clk_noc]
set_false_path -hold -from $reset_pins

# =====================================================================
# Crossings in the ingress FIFO, clk_noc to clk_core
# =====================================================================
# The write pointer is Gray coded and enters a two-flop synchronizer. Its
# bits must arrive within one cycle of each other, so every pointer path
# is bounded by one clk_noc period, whichever clock captures it, and has
# no hold relation.
set_max_delay -ignore_clock_latency $noc_period \
    -from [get_cells {u_ingress_fifo.wr_gray*}] -to [get_cells {u_ingress_fifo.u_wr_gray_sync.meta*}]
set_false_path -hold \
    -from [get_cells {u_ingress_fifo.wr_gray*}] -to [get_cells {u_ingress_fifo.u_wr_gray_sync.meta*}]

# The read pointer goes back to the write side the same way.
set_max_delay -ignore_clock_latency $noc_period \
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
set_max_delay -ignore_clock_latency $noc_period \
    -from [get_cells {u_egress_fifo.wr_gray*}] -to [get_cells {u_egress_fifo.u_wr_gray_sync.meta*}]
set_false_path -hold \
    -from [get_cells {u_egress_fifo.wr_gray*}] -to [get_cells {u_egress_fifo.u_wr_gray_sync.meta*}]

# Gray read pointer back into the clk_core synchronizer.
set_max_delay -ignore_clock_latency $noc_period \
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
