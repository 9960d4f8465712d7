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

# Microns per pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE)
