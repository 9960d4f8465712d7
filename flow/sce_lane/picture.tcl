# ---------------------------------------------------------------------
# picture.tcl  Lane placement picture with units and macros
# ---------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =====================================================================
# Units
# =====================================================================
# One highlight colour for each group of units, in the GUI's order
# (green, yellow, cyan, magenta, red, dark green, dark magenta, blue).
# Cells that the flow added stay grey.
set unit_groups {
    0 {u_ingress u_config}
    1 {u_desc_queue}
    2 {u_arg_decoder u_prefix_sum}
    3 {u_span_queue u_bank_scheduler}
    4 {u_bank_array}
    5 {u_byte_crossbar}
    6 {u_packer}
    7 {u_egress}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    foreach {group units} $unit_groups {
        if {[lsearch -exact $units $unit] >= 0} {
            gui::highlight_inst [$inst getName] $group
            break
        }
    }
}

# =====================================================================
# Macros
# =====================================================================
# The SRAM's pins lie on its west edge, so a mirrored macro (MY) faces
# them east.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set orient [$inst getOrient]
    set side [expr {$orient in {MY R180} ? "east" : "west"}]
    add_label -position [list $x $y] -anchor center -color black -size 11 "$bank $orient"
    add_label -position [list $x [expr {$y - 4.0}]] -anchor center -color black -size 9 "pins $side"
}

# =====================================================================
# Placement regions
# =====================================================================
# The floorplan's region boxes, drawn as regions of this session only
if {[info exists ::env(REGIONS)]} {
    source $::env(REGIONS)
    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
        add_label -position [list [expr {($x0 + $x1) / 2.0}] [expr {$y1 - 2.0}]] \
            -anchor center -color white -size 12 $name
    }
}

# Routing and the power grid would hide the cells, so both are left out.
# The image is drawn as the GUI's view, which needs the area given.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Regions true} \
    $::env(PICTURE)
