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

# =====================================================================
# Equivalence
# =====================================================================
# The reference reads the lane's files for its ports alone, as synthesis
# does, so each lane is a box compared at its pins.

# top_reference_command LANE_LIST TOP_LIST OUT_FILE LIBS REMOVED_PORT
top_reference_command = $(SYNTH_EXE) ref --top sce_top --blackbox sce_lane -f $(1) -f $(2) \
                        $(foreach lib,$(4),--lib $(lib)) --remove-port $(5) -o $(3)
