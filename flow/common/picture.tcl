# ---------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# ---------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.1 $::env(PICTURE)
