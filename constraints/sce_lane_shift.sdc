# ---------------------------------------------------------------------
# sce_lane_shift.sdc  Lane constraints in scan shift mode
# ---------------------------------------------------------------------
# Times in ps, capacitances in fF.

# =====================================================================
# Clock
# =====================================================================
set period 10000

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# =====================================================================
# Mode
# =====================================================================
# Shift mode: the tester holds test mode high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case analysis, so that its setup and hold into every
# scan flop and clock gate are timed against the shift clock.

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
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
