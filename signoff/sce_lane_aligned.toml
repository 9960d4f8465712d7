# ---------------------------------------------------------------------
# sce_lane_aligned.toml  Sign-off configuration of the lane partition,
#                        aligned-row revision (ECO)
# ---------------------------------------------------------------------
# The revision's RTL and benches are the patched copies that
# `make aligned-sources` writes under build/aligned (mk/aligned.mk), with
# the same locked limits as the base. The layout is the ECO on the base's
# routed lane (mk/eco.mk).

include = "signoff/sce_lane.limits.toml"
design  = "designs/sce_lane_aligned.json"
name    = "sce_lane-$variant"

[vars]
variant = "aligned"
build   = "build/aligned/sce_lane"

# =====================================================================
# Layout results
# =====================================================================
[files]
synth = "build/aligned/synth/sce_lane.v"
def   = "$build/final/sce_lane.def"
gds   = "$build/final/sce_lane.gds"

# =====================================================================
# ECO
# =====================================================================
# The revision starts from the base's routed layout. Its new flops join
# the clock tree's existing leaves, so the tree keeps its cells and
# places and gains only those sinks.
[frozen]
start  = "build/sce_lane/final/sce_lane.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_config.align_rows*", "u_span_queue.select_end*", "u_span_queue.g_entry*stored*31*",
          "u_bank_scheduler.phase*", "u_bank_scheduler.span_row_end*", "u_bank_scheduler.pad_only*"]
reason = "the revision's new flops, each clocked from the nearest leaf of its clock or from its entry's clock gate"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 250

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
# Structure
# =====================================================================
# The lane takes its reset already synchronized at the top, so it has no
# synchronizer for test_mode to bypass.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane's reset is synchronous and comes from the top's synchronizer, which test_mode bypasses there; the lane keeps the pin so that its test interface matches the top's"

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
