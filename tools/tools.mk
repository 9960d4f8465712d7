# ---------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout and equivalence
# ---------------------------------------------------------------------

# =====================================================================
# Layout
# =====================================================================
# The stock flow runs on laypnr, which takes OpenROAD's commands.
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

# OpenROAD itself for pictures, since laypnr draws none and OpenROAD
# can't read laypnr's database (layouts pass between them as DEF).
VIEWER_EXE ?= openroad

# =====================================================================
# Synthesis
# =====================================================================
SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT  := $(ROOT)/tools/synth.tcl

# synth_command TOP FILE_LIST SDC OUT_DIR MACRO_LIBS
synth_command = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# =====================================================================
# Equivalence
# =====================================================================
EQCHECK_EXE   ?= eqcheck
EQUIV_JOB_SCRIPT := $(ROOT)/tools/eqcheck/make_job.py

# reference_command TOP FILE_LIST OUT_FILE LIBS REMOVED_PORT
reference_command = $(SYNTH_EXE) ref --top $(1) -f $(2) $(foreach lib,$(4),--lib $(lib)) \
                    --remove-port $(5) -o $(3)

# equiv_command JOB_FILE
equiv_command = $(EQCHECK_EXE) --config $(1)
