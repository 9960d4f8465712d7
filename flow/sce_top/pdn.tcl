# ---------------------------------------------------------------------
# pdn.tcl  Top power grid, M7 straps over the lanes
# ---------------------------------------------------------------------

# =====================================================================
# Supplies
# =====================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Standard-cell grid
# =====================================================================
# The M7 straps cross the whole die and are the top's supply pins. The
# chip feeds them where its M8 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 2.000 \
    -extend_to_boundary -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays between M6 and M7 stand 34 nm apart, under
# the 45 nm that the rule deck asks for, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# =====================================================================
# Lanes
# =====================================================================
# Each lane brings its supplies up to M6 straps. The M7 straps of the
# core grid run on over the lanes, and this grid only drops vias onto
# every lane strap they cross.
define_pdn_grid -name lanes -macro -cells sce_lane -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
