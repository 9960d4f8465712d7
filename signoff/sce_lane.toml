# ---------------------------------------------------------------------
# sce_lane.toml  Sign-off configuration of the lane partition
# ---------------------------------------------------------------------

include = "signoff/sce_lane.limits.toml"
design  = "designs/sce_lane.json"
name    = "sce_lane-$variant"

[vars]
variant = "base"

# =====================================================================
# Layout results
# =====================================================================
[files]
synth = "build/sce_lane/synth/sce_lane.v"
def   = "build/sce_lane/final/sce_lane.def"
gds   = "build/sce_lane/final/sce_lane.gds"

# =====================================================================
# Modes
# =====================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sce_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_lane_shift.sdc"]

# =====================================================================
# Macros
# =====================================================================
[[macro]]
name = "fakeram_256x64"

# =====================================================================
# Scan
# =====================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# =====================================================================
# Port budgets
# =====================================================================
# The spine runs flop to flop, and the lane leaves 65% of the clk_core
# period to the top on every input and output.
[[timing.port]]
name       = "*"
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4
