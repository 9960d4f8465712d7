# ---------------------------------------------------------------------
# handoff.mk  Hand-off views of both revisions
# ---------------------------------------------------------------------
# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode
# of each level, in build/handoff/REVISION/LEVEL. The SPEF of a corner is
# sign-off's extraction where that level's sign-off run read the same DEF,
# else the flow's, which ASAP7's single set of rules makes the same at SS
# and FF.

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_sdc
HANDOFF_MODES  := func shift
HANDOFF_SRAM   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: handoff handoff-base handoff-aligned handoff-sdc-check

handoff: handoff-base handoff-aligned

# =====================================================================
# Constraints
# =====================================================================
# The project's SDC sources the sign-off helper for its port budgets, so
# it is never copied. The timer reads it on the level's final netlist
# and SS extraction and writes each mode back as plain SDC.

# handoff_sdc FOLDER LEVEL NETLIST LIBERTY
handoff_sdc = mkdir -p $(HANDOFF_WORK)/$(1:$(HANDOFF)/%=%); \
    for mode in $(HANDOFF_MODES); do \
        PLATFORM_DIR=$(PLATFORM_DIR) SDC_LEVEL=$(2) SDC_NETLIST=$(3) SDC_LIBERTY="$(4)" \
        SDC_SPEF=$(1)/$(2)_SS.spef SDC_IN=$(ROOT)/constraints/$(2)_$$mode.sdc SDC_OUT=$(1)/$(2)_$$mode.sdc \
        $(call timer_command,$(ROOT)/scripts/handoff_sdc.tcl) > $(HANDOFF_WORK)/$(1:$(HANDOFF)/%=%)/write_$$mode.log 2>&1 \
        || { tail -5 $(HANDOFF_WORK)/$(1:$(HANDOFF)/%=%)/write_$$mode.log; exit 1; }; \
    done

# The lane's SRAM, and for the top the lane's slow view from the same hand-off
handoff_liberty = $(if $(filter sce_top,$(2)),$(HANDOFF)/$(1)/sce_lane/sce_lane_slow.lib,$(HANDOFF_SRAM))

# sdc_check LEVEL NETLIST SDC COUNTS [REFERENCE_COUNTS], with the Liberty in $$liberty
sdc_check = PLATFORM_DIR=$(PLATFORM_DIR) SDC_LEVEL=$(1) SDC_NETLIST=$(2) SDC_LIBERTY="$$liberty" \
    SDC_FILE=$(3) SDC_COUNTS=$(4) $(if $(5),SDC_REFERENCE=$(5)) \
    $(call timer_command,$(ROOT)/scripts/handoff_sdc_check.tcl)

# Each hand-off SDC in a fresh session with its level's netlist and
# Liberty, against the project's SDC read the same way
HANDOFF_REVISIONS ?= base aligned
HANDOFF_LEVELS    ?= sce_lane sce_top

handoff-sdc-check:
	@failed=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  for level in $(HANDOFF_LEVELS); do \
	    folder=$(HANDOFF)/$$revision/$$level; work=$(HANDOFF_WORK)/$$revision/$$level; mkdir -p $$work; \
	    liberty=$(HANDOFF_SRAM); [ $$level = sce_top ] && liberty=$(HANDOFF)/$$revision/sce_lane/sce_lane_slow.lib; \
	    for mode in $(HANDOFF_MODES); do \
	      echo "$$revision $$level $$mode"; \
	      $(call sdc_check,$$level,$$folder/$$level.v,$(ROOT)/constraints/$${level}_$$mode.sdc,$$work/project_$$mode.counts) \
	          > $$work/project_$$mode.log 2>&1 \
	          || { echo "ERROR  project SDC not counted, see $$work/project_$$mode.log"; failed=1; continue; }; \
	      $(call sdc_check,$$level,$$folder/$$level.v,$$folder/$${level}_$$mode.sdc,$$work/handoff_$$mode.counts,$$work/project_$$mode.counts) \
	          > $$work/check_$$mode.log 2>&1; \
	      status=$$?; \
	      grep -E '^(PASS|FAIL|ERROR|sce_)' $$work/check_$$mode.log; \
	      [ $$status -eq 0 ] || { echo "exit status $$status, see $$work/check_$$mode.log"; failed=1; }; \
	    done; \
	  done; \
	done; \
	exit $$failed

# Planted fault: the lane's functional SDC copied as it is, helper and all
FAULT_STEPS   += fault-handoff-sdc
HANDOFF_FAULT  = $(FAULT_DIR)/handoff_sdc

.PHONY: fault-handoff-sdc
fault-handoff-sdc:
	@mkdir -p $(HANDOFF_FAULT)
	@cp $(ROOT)/constraints/sce_lane_func.sdc $(HANDOFF_FAULT)/
	@liberty=$(HANDOFF_SRAM); \
	$(call sdc_check,sce_lane,$(CHECK_LANE_NETLIST),$(ROOT)/constraints/sce_lane_func.sdc,$(HANDOFF_FAULT)/project.counts) \
	    > $(HANDOFF_FAULT)/project.log 2>&1; \
	$(call sdc_check,sce_lane,$(CHECK_LANE_NETLIST),$(HANDOFF_FAULT)/sce_lane_func.sdc,$(HANDOFF_FAULT)/copy.counts,$(HANDOFF_FAULT)/project.counts) \
	    > $(HANDOFF_FAULT)/check.log 2>&1; \
	status=$$?; \
	$(call expect_failure,$$status,$(HANDOFF_FAULT)/check.log,calls what SDC does not define: source)

# =====================================================================
# Views
# =====================================================================
# copy_views FOLDER GDS LEF LIB_FOLDER LIB_PREFIX NETLIST SPEF SIGNOFF_RUN LIBERTY
define copy_views
	rm -rf $(1) && mkdir -p $(1)
	cp $(2) $(3) $(6) $(1)/
	cp $(4)/$(5)_*.lib $(1)/
	for corner in SS FF; do \
	    if [ -f $(8)/parasitics/$$corner.spef ] && cmp -s $(8)/layout/final.def $(basename $(2)).def; then \
	        cp $(8)/parasitics/$$corner.spef $(1)/$(5)_$$corner.spef; \
	    else cp $(7) $(1)/$(5)_$$corner.spef; fi; \
	done
	$(call handoff_sdc,$(1),$(5),$(1)/$(notdir $(6)),$(9))
	ls $(1)
endef

handoff-base: views-lane views-top
	$(call copy_views,$(HANDOFF)/base/sce_lane,$(BUILD)/sce_lane/final/sce_lane.gds,$(BUILD)/sce_lane/views/sce_lane.lef,\
	    $(BUILD)/sce_lane/views,sce_lane,$(BUILD)/sce_lane/final/sce_lane.v,$(BUILD)/sce_lane/final/sce_lane.spef,\
	    $(BUILD)/signoff/sce_lane-base,$(call handoff_liberty,base,sce_lane))
	$(call copy_views,$(HANDOFF)/base/sce_top,$(BUILD)/sce_top/final/sce_top.gds,$(BUILD)/sce_top/views/sce_top.lef,\
	    $(BUILD)/sce_top/views,sce_top,$(BUILD)/sce_top/final/sce_top.v,$(BUILD)/sce_top/final/sce_top.spef,\
	    $(BUILD)/signoff/sce_top-base,$(call handoff_liberty,base,sce_top))
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_REVISIONS=base

# The aligned top's views are written from its final layout as the
# base's are.
ECO_TOP_VIEWS := $(ECO_TOP_BUILD)/views

views-top-aligned: gds-top-aligned
	rm -rf $(ECO_TOP_VIEWS) && mkdir -p $(ECO_TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	    $(ECO_TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(ECO_TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	        VIEW_NAME=sce_top VIEW_IDEAL_DRIVE=1 VIEW_LIB=$(ECO_TOP_VIEWS)/sce_top_$$corner.lib \
	        $$([ $$corner = slow ] && echo VIEW_LEF=$(ECO_TOP_VIEWS)/sce_top.lef) || exit 1; \
	done

handoff-aligned: views-top-aligned
	$(call copy_views,$(HANDOFF)/aligned/sce_lane,$(ECO_LANE_FINAL)/sce_lane.gds,$(ECO_LANE_VIEWS)/sce_lane.lef,\
	    $(ECO_LANE_VIEWS),sce_lane,$(ECO_LANE_FINAL)/sce_lane.v,$(ECO_LANE_FINAL)/sce_lane.spef,\
	    $(BUILD)/signoff/sce_lane-aligned,$(call handoff_liberty,aligned,sce_lane))
	$(call copy_views,$(HANDOFF)/aligned/sce_top,$(ECO_TOP_FINAL)/sce_top.gds,$(ECO_TOP_VIEWS)/sce_top.lef,\
	    $(ECO_TOP_VIEWS),sce_top,$(ECO_TOP_FINAL)/sce_top.v,$(ECO_TOP_RESULTS)/6_final.spef,\
	    $(BUILD)/signoff/sce_top-aligned,$(call handoff_liberty,aligned,sce_top))
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_REVISIONS=aligned
