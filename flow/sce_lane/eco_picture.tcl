# ---------------------------------------------------------------------
# eco_picture.tcl  Aligned lane picture with the ECO's cells
# ---------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(ECO_VT_LEF)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =====================================================================
# Cells
# =====================================================================
# New cells and flops in red, cells that took the SLVT twin in yellow,
# and the units that the change is about in the GUI's other colours
# (dark green for the configuration, cyan for the decoder and prefix sum,
# dark magenta for the span queue and scheduler).
set unit_groups {
    5 {u_config}
    2 {u_arg_decoder u_prefix_sum}
    6 {u_span_queue u_bank_scheduler}
}
set before {}
set handle [open $::env(START_DEF)]
set inside 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set before [string map {\\ {}} $name] 1
    }
}
close $handle

set added 0
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match {FILLER*} $master] || [string match {DECAP*} $master]} continue
    set name [$inst getName]
    if {![dict exists $before [string map {\\ {}} $name]]} {
        gui::highlight_inst $name 4
        incr added
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        gui::highlight_inst $name 1
        incr swapped
    } else {
        set unit [lindex [split $name .] 0]
        foreach {group units} $unit_groups {
            if {[lsearch -exact $units $unit] >= 0} {
                gui::highlight_inst $name $group
                break
            }
        }
    }
}
puts "eco_picture: $added new cells, $swapped SLVT cells"

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
