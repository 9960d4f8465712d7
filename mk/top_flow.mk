# ---------------------------------------------------------------------
# top_flow.mk  Build of the top level with the lanes as macros
# ---------------------------------------------------------------------

include $(ROOT)/tools/top.mk

top_sources = $(foreach word,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) 2>/dev/null),\
                $(if $(filter -% +%,$(word)),,$(if $(wildcard $(word)),$(word),$(dir $(1))$(word))))

TOP_FILES      := $(ROOT)/rtl/top_files.f
TOP_LANE_FILES := $(ROOT)/rtl/lane_files.f
TOP_BUILD      := $(BUILD)/sce_top
TOP_SYNTH      := $(TOP_BUILD)/synth
TOP_NETLIST    := $(TOP_SYNTH)/sce_top.v
TOP_SDC        := $(ROOT)/constraints/sce_top_func.sdc
TOP_SHIFT_SDC  := $(ROOT)/constraints/sce_top_shift.sdc
TOP_WORK       := $(TOP_BUILD)/flow
TOP_RESULTS    := $(TOP_WORK)/results/asap7/sce_top/base

# =====================================================================
# Lane views
# =====================================================================
# The lane's own views once its flow has written them, else an abstract
# of the planned lane built from its ports.
TOP_LANE_VIEWS    ?= $(BUILD)/sce_lane/views
TOP_LANE_ABSTRACT := $(TOP_BUILD)/lane_abstract

TOP_LANE_GDS      ?= $(BUILD)/sce_lane/final/sce_lane.gds

ifneq ($(wildcard $(TOP_LANE_VIEWS)/sce_lane.lef),)
TOP_LANE_LEF      := $(TOP_LANE_VIEWS)/sce_lane.lef
TOP_LANE_LIB_SLOW := $(TOP_LANE_VIEWS)/sce_lane_slow.lib
TOP_LANE_LIB_FAST := $(TOP_LANE_VIEWS)/sce_lane_fast.lib
TOP_LANE_KIND     := hardened
TOP_LANE_LAYOUT   := ADDITIONAL_GDS=$(TOP_LANE_GDS)
else
TOP_LANE_LEF      := $(TOP_LANE_ABSTRACT)/sce_lane.lef
TOP_LANE_LIB_SLOW := $(TOP_LANE_ABSTRACT)/sce_lane_slow.lib
TOP_LANE_LIB_FAST := $(TOP_LANE_ABSTRACT)/sce_lane_fast.lib
TOP_LANE_KIND     := abstract
TOP_LANE_LAYOUT   := GDS_ALLOW_EMPTY=sce_lane
endif

# The die follows the lane size, so each kind of view has its own plan
TOP_FLOORPLAN_MK  := $(TOP_BUILD)/floorplan_$(TOP_LANE_KIND)/floorplan.mk

# A switch between the kinds can go to older files, which timestamps
# alone would miss. The record of the views in use changes with it.
TOP_VIEW_RECORD   := $(TOP_BUILD)/lane_views.txt
TOP_VIEW_LIST     := $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST)
$(shell mkdir -p $(TOP_BUILD) && echo "$(TOP_VIEW_LIST)" | cmp -s - $(TOP_VIEW_RECORD) \
    || echo "$(TOP_VIEW_LIST)" > $(TOP_VIEW_RECORD))

$(TOP_LANE_ABSTRACT)/sce_lane.lef $(TOP_LANE_ABSTRACT)/sce_lane_slow.lib $(TOP_LANE_ABSTRACT)/sce_lane_fast.lib &: \
        $(TOP_LANE_FILES) $(call top_sources,$(TOP_LANE_FILES)) $(ROOT)/flow/sce_top/lane_abstract.py
	@test -f $(TOP_LANE_FILES) || { echo "missing $(TOP_LANE_FILES)"; exit 1; }
	$(PYTHON) $(ROOT)/flow/sce_top/lane_abstract.py \
	    --rtl $(call top_sources,$(TOP_LANE_FILES)) --out $(TOP_LANE_ABSTRACT)

.PHONY: lane-abstract
lane-abstract: $(TOP_LANE_ABSTRACT)/sce_lane.lef

# =====================================================================
# Synthesis
# =====================================================================
$(TOP_NETLIST): $(TOP_FILES) $(TOP_LANE_FILES) $(call top_sources,$(TOP_FILES)) \
                $(call top_sources,$(TOP_LANE_FILES)) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_LANE_LIB_SLOW) \
                $(TOP_VIEW_RECORD)
	@test -f $(TOP_LANE_FILES) || { echo "missing $(TOP_LANE_FILES)"; exit 1; }
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	cd $(ROOT) && $(call top_synth_command,$(TOP_LANE_FILES),$(TOP_FILES),$(TOP_SDC),$(TOP_SYNTH),$(TOP_LANE_LIB_SLOW)) \
	    > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/results.txt

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# =====================================================================
# Layout
# =====================================================================
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ROOT)/flow/sce_top/config.mk \
           FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
           ROOT=$(ROOT) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
           LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) \
           LANE_VIEW_KIND=$(TOP_LANE_KIND) TOP_FLOORPLAN_MK=$(TOP_FLOORPLAN_MK) \
           $(TOP_LANE_LAYOUT) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(TOP_FLOW_TOOL_ARGS) \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# The flow takes the netlist as its synthesis result and is told never
# to rebuild it, so earlier stages are removed with a new netlist.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

$(TOP_FLOORPLAN_MK): $(TOP_LANE_LEF) $(ROOT)/flow/sce_top/floorplan_size.py
	$(PYTHON) $(ROOT)/flow/sce_top/floorplan_size.py --lane-lef $(TOP_LANE_LEF) --out $(dir $@)

TOP_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_FLOORPLAN_MK) $(TOP_LANE_LEF) $(TOP_LANE_LIB_FAST)

.PHONY: floorplan-top place-top cts-top grt-top route-top gds-top
floorplan-top: $(TOP_INPUTS)
	$(TOP_FLOW) floorplan

place-top: $(TOP_INPUTS)
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory top-placed-views

cts-top: $(TOP_INPUTS)
	$(TOP_FLOW) cts
	$(MAKE) --no-print-directory top-cts-views

# Global route alone, to judge congestion before detailed routing
grt-top: $(TOP_INPUTS)
	$(TOP_FLOW) grt

# The router's layout, then the electrical repair on its extracted wires
route-top: $(TOP_INPUTS)
	$(TOP_FLOW) 5_3_fillcell
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-routed-views

# The final layout where sign-off reads it
gds-top: $(TOP_INPUTS)
	$(TOP_FLOW) 5_3_fillcell
	$(MAKE) --no-print-directory top-eco
	$(TOP_FLOW) finish
	mkdir -p $(TOP_BUILD)/final
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_final \
	    LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_BUILD)/final/sce_top.def \
	    LAYOUT_NETLIST=$(TOP_BUILD)/final/sce_top.v
	$(PYTHON) $(ROOT)/flow/common/gds_clear_dates.py $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/sce_top.gds
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/final/scan_chains.txt
	$(MAKE) --no-print-directory top-final-report

# Last stage of the routed layout: the repair of slew and load limits
# with scan_en free, which the flow's functional constraints hold (see
# the script). It takes the place of the flow's plain copy of the
# filled layout to 5_route.odb, from which the finishing steps go on.
TOP_ECO_REPORT := $(TOP_BUILD)/eco_report.txt

.PHONY: top-eco
top-eco: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(ROOT)/flow/sce_top/eco_route.tcl $(TOP_ECO_REPAIR)
	rm -f $@ $(TOP_ECO_REPORT)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_REPORT=$(TOP_ECO_REPORT)
	@test -f $@ || { echo "top-eco: no $@"; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc

# The stage's own check, seen to fail once: a planted load of 500 fF on
# one NoC data output, which breaks the slew limit at its driver, a net
# that the repair of the scan enable tree leaves alone. The stage must
# stop with its own message and write no layout.
TOP_ECO_FAULT := $(TOP_BUILD)/eco_fault
FAULT_STEPS   += fault-top-eco

.PHONY: fault-top-eco
fault-top-eco:
	@rm -rf $(TOP_ECO_FAULT) && mkdir -p $(TOP_ECO_FAULT)
	@printf '%s\n' '# Written by mk/top_flow.mk: planted fault' 'set_load 500 [get_ports {m_axis_tdata[0]}]' \
	    > $(TOP_ECO_FAULT)/heavy_port.sdc
	@$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_fault \
	    ECO_REPORT=$(TOP_ECO_FAULT)/eco_report.txt ECO_WORK=$(TOP_ECO_FAULT) ECO_OUT=$(TOP_ECO_FAULT)/5_route.odb \
	    ECO_FAULT_SDC=$(TOP_ECO_FAULT)/heavy_port.sdc > $(TOP_ECO_FAULT)/eco.log 2>&1; \
	if [ -f $(TOP_ECO_FAULT)/5_route.odb ]; then status=0; else status=1; fi; \
	$(call expect_failure,$$status,$(TOP_ECO_FAULT)/eco.log,still over a limit after the repair)

# Extraction of the final layout, written beside it as sce_top.spef
.PHONY: top-final-report
top-final-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/report.tcl RUN_LOG_NAME_STEM=top_final_report \
	    LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb REPORT=$(TOP_BUILD)/final/sce_top.txt CLOCKS_BUILT=1 PARASITICS=extracted

# =====================================================================
# Placed views and reports
# =====================================================================
TOP_PLACED_DEF     := $(TOP_BUILD)/sce_top_placed.def
TOP_PLACED_NETLIST := $(TOP_BUILD)/sce_top_placed.v

.PHONY: top-placed-views
top-placed-views:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_placed \
	    LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$(TOP_PLACED_DEF) LAYOUT_NETLIST=$(TOP_PLACED_NETLIST)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/report.tcl RUN_LOG_NAME_STEM=top_report \
	    LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb REPORT=$(TOP_BUILD)/placement_report.txt
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/picture.tcl \
	    RUN_LOG_NAME_STEM=picture OPENROAD_EXE=$(VIEWER_EXE) \
	    LAYOUT_DEF=$(TOP_PLACED_DEF) PICTURE=$(TOP_BUILD)/sce_top_placed.png

# Clock tree views: DEF, report with the built tree and picture
TOP_CTS_DEF := $(TOP_BUILD)/sce_top_cts.def

.PHONY: top-cts-views
top-cts-views:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_cts \
	    LAYOUT_ODB=$(TOP_RESULTS)/4_cts.odb LAYOUT_DEF=$(TOP_CTS_DEF) LAYOUT_NETLIST=$(TOP_BUILD)/sce_top_cts.v
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/report.tcl RUN_LOG_NAME_STEM=top_cts_report \
	    LAYOUT_ODB=$(TOP_RESULTS)/4_cts.odb REPORT=$(TOP_BUILD)/cts_report.txt CLOCKS_BUILT=1
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/picture.tcl \
	    RUN_LOG_NAME_STEM=cts_picture OPENROAD_EXE=$(VIEWER_EXE) \
	    LAYOUT_DEF=$(TOP_CTS_DEF) PICTURE=$(TOP_BUILD)/sce_top_cts.png

# Routed views: DEF, report on extracted parasitics and picture
TOP_ROUTED_DEF := $(TOP_BUILD)/sce_top_routed.def

.PHONY: top-routed-views
top-routed-views:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_routed \
	    LAYOUT_ODB=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$(TOP_ROUTED_DEF) LAYOUT_NETLIST=$(TOP_BUILD)/sce_top_routed.v
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/report.tcl RUN_LOG_NAME_STEM=top_routed_report \
	    LAYOUT_ODB=$(TOP_RESULTS)/5_route.odb REPORT=$(TOP_BUILD)/routed_report.txt CLOCKS_BUILT=1 PARASITICS=extracted
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/picture.tcl \
	    RUN_LOG_NAME_STEM=routed_picture OPENROAD_EXE=$(VIEWER_EXE) \
	    LAYOUT_DEF=$(TOP_ROUTED_DEF) PICTURE=$(TOP_BUILD)/sce_top_routed.png

# The picture of the routed top in runs/, made from the routed view at a
# width of 1,400 pixels in 256 colours
.PHONY: top-picture
top-picture: top-routed-views
	convert $(TOP_BUILD)/sce_top_routed.png -resize 1400x -colors 256 PNG8:$(ROOT)/runs/sce_top.png

# =====================================================================
# Checks
# =====================================================================
# The placed top against both modes' constraints, its supplies and
# macros, then against its floorplan and scan plan.
.PHONY: check-top ci-flow-top
check-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/check_layout.tcl RUN_LOG_NAME_STEM=check_layout_func \
	    LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(TOP_SDC)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/check_layout.tcl RUN_LOG_NAME_STEM=check_layout_shift \
	    LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(TOP_SHIFT_SDC)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb

ci-flow-top: place-top
	$(MAKE) --no-print-directory check-top

# =====================================================================
# Housekeeping
# =====================================================================
.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)
