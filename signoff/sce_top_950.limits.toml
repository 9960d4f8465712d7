# sce_top_950: top level of the string construction engine, eight lane partitions, 950 MHz grade
# Targets from the specification (ASAP7, SS 0.63 V 100 C, 5% OCV, hold also at FF)

kind = "block"
kit  = "asap7"

# planned size: twice the top estimate of 12,000 cells, lanes excluded, and a hard ceiling on the synthesized count
cells = 24000

[limits]
# synthesized cells at most the planned size itself
size_ratio = 1.0
# the 3% static drop per rail is shared as 1.5% in the lane and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# core clock of the grade: 950 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_noc"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# NoC ingress, on clk_noc: 400 ps into the block, 450 ps out of it
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# NoC egress, on clk_noc: 400 ps into the block, 450 ps out of it
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# sustained workload with all eight lanes busy: the slowest lane's 16-byte words per 1,000 core cycles
[[goal]]
figure = "bench_words_per_kcycle"
min    = 1000

# the base's outline: eight lanes in two rows of four with their channels, the spine and the west region (580.608 x 312.66 um)
[[goal]]
figure = "die_area_um2"
max    = 182000
