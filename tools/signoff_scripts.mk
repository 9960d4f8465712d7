# ---------------------------------------------------------------------
# signoff_scripts.mk  Timer and simulator for the own checks
# ---------------------------------------------------------------------

# =====================================================================
# Flat timing
# =====================================================================
# laypnr times the flat design, both levels' parasitics included, in
# about half a minute a session. OpenROAD 26Q2 runs the same script in
# three minutes, but leaves the nets between top and lane unannotated
# (4,612 drivers), which the script refuses.
FLAT_TIMER         ?= laypnr
FLAT_TIMER_THREADS ?= 8

# timer_command SCRIPT
timer_command = $(FLAT_TIMER) -no_init -no_splash -threads $(FLAT_TIMER_THREADS) -exit $(1)

# =====================================================================
# Scan shift simulation
# =====================================================================
# poppy builds the harness from Verilator's options, the top with eight
# lanes in under half a minute, where Verilator took four minutes for
# one lane.
SCAN_SIMULATOR ?= poppy verilate
