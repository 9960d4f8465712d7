# ---------------------------------------------------------------------
# xcheck.mk  Four-state checks of the control outputs
# ---------------------------------------------------------------------

ROOT  ?= $(CURDIR)
BUILD ?= $(ROOT)/build

include $(ROOT)/tools/xcheck.mk

XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_CELLS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/xcheck/cell_pin_checks.sv

# Harness of each level
XCHECK_lane_TOP     := lane_xcheck_tb
XCHECK_lane_LISTS   := rtl/lane_files.f
XCHECK_lane_HARNESS := tests/xcheck/lane_xcheck_tb.sv
XCHECK_top_TOP      := top_xcheck_tb
XCHECK_top_LISTS    := rtl/lane_files.f rtl/top_files.f
XCHECK_top_HARNESS  := tests/xcheck/top_xcheck_tb.sv

# xcheck_run LEVEL LOG_NAME DEFINES
xcheck_run = cd $(ROOT) && $(call four_state_command,$(XCHECK_$(1)_TOP),$(XCHECK_$(1)_LISTS),\
             $(XCHECK_CELLS) $(XCHECK_$(1)_HARNESS),$(3)) > $(XCHECK_DIR)/$(2).log 2>&1

.PHONY: xcheck xcheck-lane xcheck-top xcheck-fails

# =====================================================================
# Checks
# =====================================================================
# A harness passes when the simulator exits 0 and the harness prints
# XCHECK PASS, which it does only with no unknown output or pin.
xcheck-lane xcheck-top: xcheck-%:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,$*,$*,); status=$$?; \
	grep -m 12 '^XCHECK [a-z]*:' $(XCHECK_DIR)/$*.log; \
	grep -m 5 'XCHECK unknown' $(XCHECK_DIR)/$*.log; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/$*.log; then \
	    echo "pass  $*"; \
	else \
	    echo "FAIL  $*, see $(XCHECK_DIR)/$*.log"; exit 1; \
	fi

xcheck: xcheck-lane xcheck-top

# =====================================================================
# Undriven input
# =====================================================================
# With its valid input left undriven, each harness must fail on an
# unknown control output, not on a pin alone or a build error.
define xcheck_undriven
	@$(call xcheck_run,$(1),$(1)_undriven,XCHECK_UNDRIVEN_VALID); status=$$?; \
	first=$$(grep -m 1 -o 'XCHECK unknown output .*' $(XCHECK_DIR)/$(1)_undriven.log); \
	if [ $$status -ne 0 ] && grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/$(1)_undriven.log && [ -n "$$first" ]; then \
	    echo "rejected  $(1): $$first"; \
	else \
	    echo "$(1): the undriven input was not reported, see $(XCHECK_DIR)/$(1)_undriven.log"; exit 1; \
	fi
endef

xcheck-fails:
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_undriven,lane)
	$(call xcheck_undriven,top)

# =====================================================================
# Aligned revision
# =====================================================================
# The same harnesses on the patched RTL that mk/aligned.mk writes
.PHONY: xcheck-aligned
xcheck-aligned: aligned-sources
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(BUILD)/aligned/xcheck \
	    XCHECK_lane_LISTS=build/aligned/rtl/lane_files.f \
	    XCHECK_top_LISTS="build/aligned/rtl/lane_files.f build/aligned/rtl/top_files.f"
