# ---------------------------------------------------------------------
# export_layout.tcl  Write a saved stage as DEF and netlist
# ---------------------------------------------------------------------

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_NETLIST)]} {
    write_verilog $::env(LAYOUT_NETLIST)
}
