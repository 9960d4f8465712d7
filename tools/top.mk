# ---------------------------------------------------------------------
# top.mk  Tool commands for the top level
# ---------------------------------------------------------------------

# =====================================================================
# Synthesis
# =====================================================================
# The lanes stay black boxes, timed by the lane view given last.
TOP_SYNTH_SCRIPT := $(ROOT)/tools/top_synth.tcl

# top_synth_command LANE_LIST TOP_LIST SDC OUT_DIR LANE_LIB
top_synth_command = $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# =====================================================================
# Layout
# =====================================================================
# Flow variables that point the top's stages at laypnr's own commands
TOP_FLOW_TOOL_ARGS := LAYER_PARASITICS_FILE=$(ROOT)/tools/top_parasitics.tcl
