# ---------------------------------------------------------------------
# picture.tcl  Top layout picture without the power grid
# ---------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The straps hide the cells at this scale, so the supply nets and the
# tap cells are left out of the picture.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
