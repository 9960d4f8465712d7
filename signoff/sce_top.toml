# ---------------------------------------------------------------------
# sce_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------

include = "signoff/sce_top.limits.toml"
design  = "designs/sce_top.json"
name    = "sce_top-$variant"

[vars]
variant = "base"

# =====================================================================
# Layout results
# =====================================================================
[files]
synth = "build/sce_top/synth/sce_top.v"
def   = "build/sce_top/final/sce_top.def"
gds   = "build/sce_top/final/sce_top.gds"

# =====================================================================
# Modes
# =====================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_top_shift.sdc"]

# =====================================================================
# Port budgets
# =====================================================================
# The NoC ports keep their functional budgets in shift mode, where the
# tester drives them on the 10 ns shift clock.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and test ports: 10% of the clock that times them
[[timing.port]]
name       = "*"
input_pct  = [0, 10]
output_pct = [0, 10]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# =====================================================================
# Macros
# =====================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sce_lane"
lef  = "build/sce_lane/views/sce_lane.lef"
gds  = "build/sce_lane/final/sce_lane.gds"
lib  = { slow = "build/sce_lane/views/sce_lane_slow.lib", typical = "build/sce_lane/views/sce_lane_typical.lib", fast = "build/sce_lane/views/sce_lane_fast.lib" }

# =====================================================================
# Scan
# =====================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
