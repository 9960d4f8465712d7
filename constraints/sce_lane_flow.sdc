# ---------------------------------------------------------------------
# sce_lane_flow.sdc  Lane constraints for placement and routing
# ---------------------------------------------------------------------
# Times in ps, capacitances in fF.

# =====================================================================
# Clock
# =====================================================================
set period 1176

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# The bank scheduler's registers and the span queue's pop state are held
# 150 ps short in placement and repair, so that the aligned revision's
# ECO, which adds the row pad ahead of the join test, finds that room.
set_clock_uncertainty -setup 185 [get_pins {u_bank_scheduler.*/CLK u_span_queue.count*/CLK u_span_queue.read_select*/CLK}]

# =====================================================================
# Mode
# =====================================================================
# Scan enable and test mode stay free here, so that placement and
# repair see shift paths too. The sign-off modes hold them by case
# analysis.

# =====================================================================
# Derates
# =====================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% on either side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =====================================================================
# Port electrical environment
# =====================================================================
set inputs [get_ports {rst_core_n in_valid in_kind[*] in_row[*] in_data[*] in_last cfg_* out_ready scan_en test_mode scan_in[*]}]
set outputs [get_ports {in_ready idle out_valid out_kind out_last out_error out_bytes[*] out_data[*] scan_out[*]}]

# No drivers for the abstract views, whose timing model would count the
# clock driver into every arc (lane_views is set by the views script).
if {![info exists ::lane_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 4.0 $outputs

# =====================================================================
# Port budgets on clk_core
# =====================================================================
# 65% of the period lies outside the lane on every port, counted from
# the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget  [expr {0.65 * $period}]

# Reset, registered at the lane's edge
set_input_delay  {*}$outside -max $budget [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_core_n]

# Dispatch
set_input_delay  {*}$outside -max $budget [get_ports {in_valid in_kind[*] in_row[*] in_data[*] in_last}]
set_input_delay  {*}$outside -min 0       [get_ports {in_valid in_kind[*] in_row[*] in_data[*] in_last}]
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0       [get_ports in_ready]

# Configuration and status
set_input_delay  {*}$outside -max $budget [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports idle]
set_output_delay {*}$outside -min 0       [get_ports idle]

# Egress
set_output_delay {*}$outside -max $budget [get_ports {out_valid out_kind out_last out_error out_bytes[*] out_data[*]}]
set_output_delay {*}$outside -min 0       [get_ports {out_valid out_kind out_last out_error out_bytes[*] out_data[*]}]
set_input_delay  {*}$outside -max $budget [get_ports out_ready]
set_input_delay  {*}$outside -min 0       [get_ports out_ready]

# Test
set_input_delay  {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0       [get_ports scan_out[*]]

# =====================================================================
# Exceptions
# =====================================================================
# Scan enable and test mode are static in functional operation, and the
# tester changes scan enable only between shift and capture, at the
# 10 ns test clock. Their setup paths at the functional period are
# false; their hold paths stay timed. The timing views keep the setup
# arc of scan_en, which the top times in shift mode.
if {![info exists ::lane_views]} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
