# sce_lane_950: one lane partition of the string construction engine, 950 MHz grade
# Targets from the specification (ASAP7, SS 0.63 V 100 C, 5% OCV, hold also at FF)

kind = "block"
kit  = "asap7"

# planned size: twice the lane estimate of 24,000 cells, and a hard ceiling on the synthesized count
cells = 48000

[limits]
# synthesized cells at most the planned size itself
size_ratio = 1.0
# the 3% static drop per rail is shared as 1.5% in the lane and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
# each SRAM macro is assumed at 2 mW at 850 MHz; its energy is per clock edge, so 2.24 mW at 950.6 MHz
macro_mw = { fakeram_256x64 = 2.24 }

# core clock of the grade: 950 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# sustained workload without bank conflicts: 16-byte words on the egress port per 1,000 cycles
[[goal]]
figure = "bench_words_per_kcycle"
min    = 1000

# cycles from a descriptor accepted on the dispatch port to its first byte on the egress port
[[goal]]
figure = "bench_first_byte_cycles"
max    = 14

# the base's outline: the near-square lane that 53% starting utilization gives (114.372 x 115.56 um)
[[goal]]
figure = "die_area_um2"
max    = 13300
