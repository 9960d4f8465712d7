# ---------------------------------------------------------------------
# top_synth.tcl  gatesyn script for the top, lanes as macros
# ---------------------------------------------------------------------
# gatesyn tools/top_synth.tcl LANE_LIST TOP_LIST SDC OUT_DIR LANE_LIB

lassign $argv lane_list top_list sdc out_dir lane_lib
file mkdir $out_dir

# =====================================================================
# Libraries
# =====================================================================
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }
set lib_dir $platform_dir/lib/NLDM

set_thread_count 8

foreach vt {L R} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

# The lane view comes last, after the library that sets the units.
read_liberty $lane_lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Plain flops only, since the layout swaps them for scan flops. The
# reset synchronizers need the one flop with an asynchronous clear,
# which has no scan twin and stays off the chains.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFL*_ASAP7*
    SDF*_ASAP7*
}

# =====================================================================
# Sources
# =====================================================================
proc read_file_list {file_list} {
    set sources {}
    set includes {}
    set list_dir [file dirname $file_list]
    set handle [open $file_list]
    foreach line [split [read $handle] \n] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[string match +incdir+* $word]} {
                foreach dir [lrange [split $word +] 2 end] {
                    if {$dir ne ""} { lappend includes $dir }
                }
            } elseif {[file exists $word]} {
                lappend sources $word
            } else {
                lappend sources [file join $list_dir $word]
            }
        }
    }
    close $handle
    return [list $sources $includes]
}

lassign [read_file_list $lane_list] lane_sources lane_includes
lassign [read_file_list $top_list] top_sources top_includes

# The lane is read for its ports only. Its body is the hardened block,
# whose timing comes from the lane view above.
set read_options [list -top sce_top -blackbox sce_lane]
foreach dir [concat $lane_includes $top_includes] {
    lappend read_options -include $dir
}
read_rtl {*}$read_options [concat $lane_sources $top_sources]

# =====================================================================
# Design rules
# =====================================================================
# Registers keep their names and polarity, so that the RTL checks and
# eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =====================================================================
# Constraints and build
# =====================================================================
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# =====================================================================
# Results
# =====================================================================
write_netlist $out_dir/sce_top.v
report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
