# ---------------------------------------------------------------------
# signoff_scripts.mk  Own checks of what sign-off leaves out
# ---------------------------------------------------------------------

ROOT         ?= $(CURDIR)
BUILD        ?= $(ROOT)/build
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include $(ROOT)/tools/signoff_scripts.mk

OWN_SIGNOFF ?= $(BUILD)/own_signoff

# =====================================================================
# Inputs
# =====================================================================
# The lane's final folder holds its netlist and the flow's extraction.
# ASAP7 has one set of extraction rules, so that extraction serves both
# corners. LANE_SIGNOFF_RUN=build/signoff/NAME takes the netlist and the
# parasitics of a sign-off run instead, and TOP_SIGNOFF_RUN likewise.
ifneq ($(LANE_SIGNOFF_RUN),)
CHECK_LANE_NETLIST   := $(LANE_SIGNOFF_RUN)/layout/final.v
CHECK_LANE_SPEF_slow := $(LANE_SIGNOFF_RUN)/parasitics/SS.spef
CHECK_LANE_SPEF_fast := $(LANE_SIGNOFF_RUN)/parasitics/FF.spef
else
CHECK_LANE_NETLIST   := $(BUILD)/sce_lane/final/sce_lane.v
CHECK_LANE_SPEF_slow := $(BUILD)/sce_lane/final/sce_lane.spef
CHECK_LANE_SPEF_fast := $(CHECK_LANE_SPEF_slow)
endif

# The chain list that the flow writes is replaced by each new run, so a
# copy kept with the final results is read first.
CHECK_LANE_CHAINS := $(firstword $(wildcard $(BUILD)/sce_lane/final/scan_chains.txt) \
                       $(BUILD)/sce_lane/flow/results/asap7/sce_lane/base/scan_chains.txt)

# The top's final folder once it holds an extraction, else the routed
# views, whose report writes the extraction beside them.
ifneq ($(TOP_SIGNOFF_RUN),)
CHECK_TOP_NETLIST   := $(TOP_SIGNOFF_RUN)/layout/final.v
CHECK_TOP_DEF       := $(TOP_SIGNOFF_RUN)/layout/final.def
CHECK_TOP_SPEF_slow := $(TOP_SIGNOFF_RUN)/parasitics/SS.spef
CHECK_TOP_SPEF_fast := $(TOP_SIGNOFF_RUN)/parasitics/FF.spef
else ifneq ($(wildcard $(BUILD)/sce_top/final/sce_top.spef),)
CHECK_TOP_NETLIST   := $(BUILD)/sce_top/final/sce_top.v
CHECK_TOP_DEF       := $(BUILD)/sce_top/final/sce_top.def
CHECK_TOP_SPEF_slow := $(BUILD)/sce_top/final/sce_top.spef
CHECK_TOP_SPEF_fast := $(CHECK_TOP_SPEF_slow)
else
CHECK_TOP_NETLIST   := $(BUILD)/sce_top/sce_top_routed.v
CHECK_TOP_DEF       := $(BUILD)/sce_top/sce_top_routed.def
CHECK_TOP_SPEF_slow := $(BUILD)/sce_top/routed_report.spef
CHECK_TOP_SPEF_fast := $(CHECK_TOP_SPEF_slow)
endif
CHECK_LANE_DEF   := $(if $(LANE_SIGNOFF_RUN),$(LANE_SIGNOFF_RUN)/layout/final.def,$(BUILD)/sce_lane/final/sce_lane.def)
CHECK_TOP_CHAINS := $(firstword $(wildcard $(BUILD)/sce_top/final/scan_chains.txt) \
                      $(BUILD)/sce_top/flow/results/asap7/sce_top/base/scan_chains.txt)
CHECK_LANE_LEF   := $(firstword $(wildcard $(BUILD)/sce_lane/views/sce_lane.lef) \
                      $(BUILD)/sce_top/lane_abstract/sce_lane.lef)
CHECK_LANE_LIB   := $(firstword $(wildcard $(BUILD)/sce_lane/views/sce_lane_slow.lib) \
                      $(BUILD)/sce_top/lane_abstract/sce_lane_slow.lib)

# =====================================================================
# All checks
# =====================================================================
OWN_SIGNOFF_STEPS := scan-shift-lane scan-shift-top flat-timing clock-tree-check pointer-bounds slvt-share \
                     floorplan-check-top placed-cells

# A layout made by an ECO names the DEFs it started from, and its macros
# are held to theirs
CHECK_START_LANE_DEF ?=
CHECK_START_TOP_DEF  ?=
ifneq ($(CHECK_START_LANE_DEF)$(CHECK_START_TOP_DEF),)
OWN_SIGNOFF_STEPS += macro-places
endif

# An ECO that leaves a level's layout as it was names both DEFs
CHECK_UNCHANGED_START ?=
CHECK_UNCHANGED_FINAL ?=
ifneq ($(CHECK_UNCHANGED_START),)
OWN_SIGNOFF_STEPS += layout-unchanged
endif
# Steps that a revision adds (OWN_SIGNOFF_EXTRA=xcheck-aligned)
OWN_SIGNOFF_STEPS += $(OWN_SIGNOFF_EXTRA)

.PHONY: own-signoff own-signoff-inputs scan-shift-lane scan-shift-top flat-session flat-timing \
        clock-tree-check pointer-bounds slvt-share floorplan-check-top placed-cells macro-places layout-unchanged

# Every step runs, and the last line counts them
own-signoff: own-signoff-inputs
	@passed=0; failed=0; missed=""; \
	for step in $(OWN_SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "own-signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-signoff-inputs:
	@for file in $(CHECK_LANE_NETLIST) $(CHECK_LANE_SPEF_slow) $(CHECK_LANE_SPEF_fast) $(CHECK_LANE_CHAINS) \
	             $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF_slow) $(CHECK_TOP_SPEF_fast) $(CHECK_TOP_CHAINS) \
	             $(CHECK_TOP_DEF) $(CHECK_LANE_DEF) $(CHECK_LANE_LEF) $(CHECK_LANE_LIB); do \
	  if [ -f $$file ]; then echo "input    $$(date -r $$file '+%F %T')  $$file"; \
	  else echo "MISSING  $$file"; fi; \
	done

# =====================================================================
# Placed cells
# =====================================================================
# Counts by kind, for the specification's size table
placed-cells:
	$(PYTHON) $(ROOT)/scripts/placed_cells.py --lane $(CHECK_LANE_DEF) --top $(CHECK_TOP_DEF)

# =====================================================================
# Macros of an ECO layout
# =====================================================================
# Each level named by a start DEF; both must pass
macro-places:
	@status=0; \
	if [ -n "$(CHECK_START_LANE_DEF)" ]; then \
	  $(PYTHON) $(ROOT)/scripts/macro_places.py --level lane --start $(CHECK_START_LANE_DEF) \
	      --final $(CHECK_LANE_DEF) || status=1; fi; \
	if [ -n "$(CHECK_START_TOP_DEF)" ]; then \
	  $(PYTHON) $(ROOT)/scripts/macro_places.py --level top --start $(CHECK_START_TOP_DEF) \
	      --final $(CHECK_TOP_DEF) || status=1; fi; \
	exit $$status

# Sign-off's frozen check starts the aligned top from the base's netlist,
# so placement, pins, pin order and outline rest on this DEF comparison
layout-unchanged:
	@if [ ! -f $(CHECK_UNCHANGED_START) ] || [ ! -f $(CHECK_UNCHANGED_FINAL) ]; then \
	  echo "ERROR missing DEF $(CHECK_UNCHANGED_START) or $(CHECK_UNCHANGED_FINAL)"; exit 2; fi
	@if cmp -s $(CHECK_UNCHANGED_START) $(CHECK_UNCHANGED_FINAL); then \
	  echo "PASS  $(CHECK_UNCHANGED_FINAL) is its start's DEF byte for byte: no cell added, moved or resized"; \
	else echo "FAIL  $(CHECK_UNCHANGED_FINAL) differs from $(CHECK_UNCHANGED_START)"; exit 1; fi

# =====================================================================
# Scan shift
# =====================================================================
scan-shift-lane:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(ROOT)/scripts/scan_shift.py --level lane --netlist $(CHECK_LANE_NETLIST) \
	    --lane-chains $(CHECK_LANE_CHAINS) --out $(OWN_SIGNOFF)/scan_lane --simulator "$(SCAN_SIMULATOR)"

scan-shift-top:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(ROOT)/scripts/scan_shift.py --level top --netlist $(CHECK_TOP_NETLIST) \
	    --lane-netlist $(CHECK_LANE_NETLIST) --lane-chains $(CHECK_LANE_CHAINS) --top-chains $(CHECK_TOP_CHAINS) \
	    --out $(OWN_SIGNOFF)/scan_top --simulator "$(SCAN_SIMULATOR)"

# =====================================================================
# Flat timing and clock tree
# =====================================================================
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_DIR     := $(OWN_SIGNOFF)/flat_timing

# run_flat MODE CORNER CHECKS FOLDER EXTRA_SDC
# Runs one session, shows the script's report and leaves the exit status
# in $status. The timer's own messages stay in the log.
run_flat = mkdir -p $(4); rm -f $(4)/$(1)_$(2).txt $(4)/$(1)_$(2).row; \
    PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(3)" \
    FLAT_SDC="$(ROOT)/constraints/sce_top_$(1).sdc $(5)" \
    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
    FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF_$(2)) \
    FLAT_OUT=$(4) $(call timer_command,$(ROOT)/scripts/flat_timing.tcl) > $(4)/$(1)_$(2).log 2>&1; \
    status=$$?; \
    cat $(4)/$(1)_$(2).txt 2>/dev/null; \
    [ $$status -eq 0 ] || echo "$(1) $(2): exit status $$status, see $(4)/$(1)_$(2).log"

# One session: make flat-session FLAT_MODE=shift FLAT_CORNER=fast
flat-session:
	@$(call run_flat,$(FLAT_MODE),$(FLAT_CORNER),slack,$(FLAT_DIR),); exit $$status

flat-timing:
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call run_flat,$(mode),$(corner),slack,$(FLAT_DIR),); [ $$status -eq 0 ] || failed=1;)) \
	echo "Flat timing (ps)"; \
	printf "%-6s %-5s %9s %10s %6s %9s %10s %6s\n" mode corner "setup WNS" TNS ends "hold WNS" TNS ends; \
	for row in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
	  cat $(FLAT_DIR)/$$row.row 2>/dev/null || echo "$$row not timed"; \
	done; \
	exit $$failed

clock-tree-check:
	@$(call run_flat,func,slow,clock_tree,$(OWN_SIGNOFF)/clock_tree,); exit $$status

# =====================================================================
# Gray pointer bounds
# =====================================================================
# run_pointer MODE FOLDER EXTRA_SDC
# Same conventions as run_flat, on the top's netlist with the lane's
# slow view
run_pointer = mkdir -p $(2); rm -f $(2)/$(1).txt; \
    PLATFORM_DIR=$(PLATFORM_DIR) POINTER_MODE=$(1) POINTER_OUT=$(2) \
    POINTER_SDC="$(ROOT)/constraints/sce_top_$(1).sdc $(3)" \
    POINTER_NETLIST=$(CHECK_TOP_NETLIST) POINTER_LANE_LIB=$(CHECK_LANE_LIB) \
    $(call timer_command,$(ROOT)/scripts/pointer_bounds.tcl) > $(2)/$(1).log 2>&1; \
    status=$$?; \
    cat $(2)/$(1).txt 2>/dev/null; \
    [ $$status -eq 0 ] || echo "$(1): exit status $$status, see $(2)/$(1).log"

pointer-bounds:
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(call run_pointer,$(mode),$(OWN_SIGNOFF)/pointer_bounds,); [ $$status -eq 0 ] || failed=1;) \
	exit $$failed

# =====================================================================
# SLVT share and floorplan
# =====================================================================
slvt-share:
	$(PYTHON) $(ROOT)/scripts/slvt_share.py $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

floorplan-check-top:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level top --def $(CHECK_TOP_DEF) \
	    --config $(ROOT)/flow/sce_top/config.mk --lef $(CHECK_LANE_LEF)

# =====================================================================
# Planted faults
# =====================================================================
# Each check runs once on an input with a planted fault, and must exit
# 1 and report the fault itself, since the real inputs may fail too. The
# faults are a scan flop with its scan input tied low, 1.5 ns more
# clock-to-output on one lane register, 200 ps more on one lane's root
# clock buffer, the ingress write pointer bounded by the clk_core
# period, every RVT cell of the lane made SLVT, one lane of the top
# turned, and one SRAM of the lane moved 36 database units up, which the
# unchanged-layout comparison must also see.
FAULT_DIR   := $(OWN_SIGNOFF)/faults
FAULT_STEPS += fault-scan-shift fault-flat-timing fault-clock-tree fault-pointer-bounds fault-slvt-share \
               fault-floorplan-top fault-macro-places fault-layout-unchanged

.PHONY: own-signoff-faults $(FAULT_STEPS)

# expect_failure STATUS LOG PATTERN
expect_failure = if [ $(1) -eq 1 ] && grep -q -e '$(3)' $(2); then \
                   echo "caught  $$(grep -m 1 -e '$(3)' $(2) | sed 's/^ *//')"; \
                 else echo "missed  exit status $(1), see $(2)"; exit 1; fi

own-signoff-faults:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@passed=0; failed=0; \
	for step in $(FAULT_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-signoff-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

fault-scan-shift:
	@mkdir -p $(FAULT_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(ROOT)/scripts/scan_shift.py --level lane --netlist $(CHECK_LANE_NETLIST) \
	    --lane-chains $(CHECK_LANE_CHAINS) --out $(FAULT_DIR)/scan_lane --simulator "$(SCAN_SIMULATOR)" \
	    --cut-scan-input 3000 > $(FAULT_DIR)/scan_shift.log 2>&1; status=$$?; \
	$(call expect_failure,$$status,$(FAULT_DIR)/scan_shift.log,never came out)

fault-flat-timing:
	@mkdir -p $(FAULT_DIR)
	@printf '%s\n' '# Written by mk/signoff_scripts.mk: planted fault' \
	    'set_assigned_delay -cell -from [get_pins {u_lane3/u_ingress.port_last$$_DFF_P_/CLK}] -to [get_pins {u_lane3/u_ingress.port_last$$_DFF_P_/QN}] 1500' \
	    > $(FAULT_DIR)/late_register.sdc
	@{ $(call run_flat,func,slow,slack,$(FAULT_DIR)/flat_timing,$(FAULT_DIR)/late_register.sdc); } > /dev/null; \
	$(call expect_failure,$$status,$(FAULT_DIR)/flat_timing/func_slow.txt,^  setup .* u_lane3/)

fault-clock-tree:
	@mkdir -p $(FAULT_DIR)
	@printf '%s\n' '# Written by mk/signoff_scripts.mk: planted fault' \
	    'set_assigned_delay -cell -from [get_pins u_lane5/clkbuf_0_clk_core/A] -to [get_pins u_lane5/clkbuf_0_clk_core/Y] 200' \
	    > $(FAULT_DIR)/late_lane_clock.sdc
	@{ $(call run_flat,func,slow,clock_tree,$(FAULT_DIR)/clock_tree,$(FAULT_DIR)/late_lane_clock.sdc); } > /dev/null; \
	$(call expect_failure,$$status,$(FAULT_DIR)/clock_tree/func_slow.txt,^  latest .* u_lane5/)

# A later set_max_delay on the same cells takes the place of the first
fault-pointer-bounds:
	@mkdir -p $(FAULT_DIR)
	@printf '%s\n' '# Written by mk/signoff_scripts.mk: planted fault' \
	    'set_max_delay -ignore_clock_latency 1176 -from [get_cells {u_ingress_fifo.wr_gray*}] -to [get_cells {u_ingress_fifo.u_wr_gray_sync.meta*}]' \
	    > $(FAULT_DIR)/loose_pointer.sdc
	@{ $(call run_pointer,func,$(FAULT_DIR)/pointer_bounds,$(FAULT_DIR)/loose_pointer.sdc); } > /dev/null; \
	$(call expect_failure,$$status,$(FAULT_DIR)/pointer_bounds/func.txt,^ingress wr_gray .*FAIL)

fault-slvt-share:
	@mkdir -p $(FAULT_DIR)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_LANE_NETLIST) > $(FAULT_DIR)/sce_lane_slvt.v
	@$(PYTHON) $(ROOT)/scripts/slvt_share.py $(FAULT_DIR)/sce_lane_slvt.v > $(FAULT_DIR)/slvt_share.log 2>&1; status=$$?; \
	$(call expect_failure,$$status,$(FAULT_DIR)/slvt_share.log,FAIL)

fault-floorplan-top:
	@mkdir -p $(FAULT_DIR)
	@sed 's/\(- u_lane0 sce_lane + [A-Z]* ( -*[0-9]* -*[0-9]* )\) N ;/\1 S ;/' $(CHECK_TOP_DEF) > $(FAULT_DIR)/sce_top_turned.def
	@$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level top --def $(FAULT_DIR)/sce_top_turned.def \
	    --config $(ROOT)/flow/sce_top/config.mk --lef $(CHECK_LANE_LEF) > $(FAULT_DIR)/floorplan_top.log 2>&1; status=$$?; \
	$(call expect_failure,$$status,$(FAULT_DIR)/floorplan_top.log,^FAIL  lane_orientation)

fault-macro-places:
	@mkdir -p $(FAULT_DIR)
	@sed 's/\(- u_bank_array.g_bank\\\[1\\\].u_ram.u_ram fakeram_256x64 + FIXED ( [0-9]*\) \([0-9]*\) )/\1 36 )/' \
	    $(CHECK_LANE_DEF) > $(FAULT_DIR)/sce_lane_moved.def
	@$(PYTHON) $(ROOT)/scripts/macro_places.py --level lane --start $(CHECK_LANE_DEF) \
	    --final $(FAULT_DIR)/sce_lane_moved.def > $(FAULT_DIR)/macro_places.log 2>&1; status=$$?; \
	$(call expect_failure,$$status,$(FAULT_DIR)/macro_places.log,^FAIL  lane: u_bank_array)

fault-layout-unchanged:
	@mkdir -p $(FAULT_DIR)
	@sed 's/\(- u_bank_array.g_bank\\\[1\\\].u_ram.u_ram fakeram_256x64 + FIXED ( [0-9]*\) \([0-9]*\) )/\1 36 )/' \
	    $(CHECK_LANE_DEF) > $(FAULT_DIR)/sce_lane_moved.def
	@$(MAKE) --no-print-directory layout-unchanged CHECK_UNCHANGED_START=$(CHECK_LANE_DEF) \
	    CHECK_UNCHANGED_FINAL=$(FAULT_DIR)/sce_lane_moved.def > $(FAULT_DIR)/layout_unchanged.log 2>&1; status=$$?; \
	[ $$status -ne 0 ] && status=1; \
	$(call expect_failure,$$status,$(FAULT_DIR)/layout_unchanged.log,^FAIL  .*differs from)
