# ---------------------------------------------------------------------
# synth.tcl  Synthesis script for gatesyn
# ---------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [MACRO_LIB ...]

lassign $argv top file_list sdc out_dir
set macro_libs [lrange $argv 4 end]
file mkdir $out_dir

# =====================================================================
# Libraries
# =====================================================================
# Slow corner, LVT and RVT mixed. SLVT stays out unless timing needs it.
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
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin and scan flops are swapped in after the
# floorplan, so synthesis keeps to DFFHQN. Cells with a fractional
# drive are barred as in the platform, to ease routing.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFL*_ASAP7*
    DFFASR*_ASAP7*
    SDF*_ASAP7*
}

# =====================================================================
# Sources
# =====================================================================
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

set read_options [list -top $top]
foreach dir $includes {
    lappend read_options -include $dir
}
# Modules named in SYNTH_KEEP_MODULES stay apart, each built where it
# stands, so that their ports are nets of the written netlist.
set keep_modules {}
if {[info exists ::env(SYNTH_KEEP_MODULES)]} { set keep_modules $::env(SYNTH_KEEP_MODULES) }
if {$keep_modules ne ""} {
    set_keep_hierarchy -in_place {*}$keep_modules
}
read_rtl {*}$read_options $sources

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
if {$keep_modules ne ""} {
    write_netlist -flat -paths $out_dir/$top.v
    write_netlist $out_dir/${top}_modules.v
} else {
    write_netlist $out_dir/$top.v
}
report_results           > $out_dir/results.txt
report_cell_usage -flat  > $out_dir/cells.txt
report_estimate          > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
