# ---------------------------------------------------------------------
# xcheck.mk  Simulator command for the four-state checks
# ---------------------------------------------------------------------

# =====================================================================
# Four-state simulation
# =====================================================================
# poppy compiles and runs in one step and exits 1 on $error.
FOUR_STATE_EXE ?= poppy

# four_state_command TOP FILE_LISTS FILES DEFINES
four_state_command = $(FOUR_STATE_EXE) sim --threads 4 --build-threads 4 --error-exit 1 \
                     --top $(1) $(addprefix -f ,$(2)) $(addprefix -D,$(4)) $(3)
