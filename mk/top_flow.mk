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
TOP_LOGS       := $(TOP_WORK)/logs/asap7/sce_top/base
TOP_FINAL      := $(TOP_BUILD)/final

# =====================================================================
# Lane views
# =====================================================================
# The lane's own views, which top-keys makes first with the lane when
# they are missing. An abstract of the planned lane, built from its
# ports, serves only the early goals asked for alone before the lane has
# views (the abstract itself and the top's synthesis, which CI checks),
# and any top target given TOP_LANE_KIND=abstract. The top's layout on
# the abstract stops at the routed repair stage (README, section 3). A
# top built on the lane's views stays on them: if a check of the lane's
# keys removed them as out of date, the lane is made again.
TOP_LANE_VIEWS    ?= $(BUILD)/sce_lane/views
TOP_LANE_ABSTRACT := $(TOP_BUILD)/lane_abstract

TOP_EARLY_GOALS   := lane-abstract synth-top early-top
TOP_LANE_GDS      ?= $(BUILD)/sce_lane/final/sce_lane.gds
TOP_LANE_KIND     ?= $(if $(or $(wildcard $(TOP_LANE_VIEWS)/sce_lane.lef $(TOP_BUILD)/floorplan_hardened),\
                             $(filter-out $(TOP_EARLY_GOALS),$(MAKECMDGOALS))),hardened,abstract)

ifeq ($(TOP_LANE_KIND),hardened)
TOP_LANE_LEF      := $(TOP_LANE_VIEWS)/sce_lane.lef
TOP_LANE_LIB_SLOW := $(TOP_LANE_VIEWS)/sce_lane_slow.lib
TOP_LANE_LIB_FAST := $(TOP_LANE_VIEWS)/sce_lane_fast.lib
TOP_LANE_LAYOUT   := ADDITIONAL_GDS=$(TOP_LANE_GDS)
TOP_LANE_NEEDS    := $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST) $(TOP_LANE_GDS)
else
TOP_LANE_LEF      := $(TOP_LANE_ABSTRACT)/sce_lane.lef
TOP_LANE_LIB_SLOW := $(TOP_LANE_ABSTRACT)/sce_lane_slow.lib
TOP_LANE_LIB_FAST := $(TOP_LANE_ABSTRACT)/sce_lane_fast.lib
TOP_LANE_LAYOUT   := GDS_ALLOW_EMPTY=sce_lane
endif

# The die follows the lane size, so each kind of view has its own plan
TOP_FLOORPLAN_MK  := $(TOP_BUILD)/floorplan_$(TOP_LANE_KIND)/floorplan.mk

# The top's stages are keyed on the content of the views in use: the
# hardened lane's files, or the key of the abstract, the top's own first
# stage (see the top's KEYS below).
TOP_VIEW_LIST     := $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST)
TOP_ABSTRACT_IN   := $(TOP_LANE_FILES) $(call top_sources,$(TOP_LANE_FILES)) $(ROOT)/flow/sce_top/lane_abstract.py

$(TOP_LANE_ABSTRACT)/sce_lane.lef $(TOP_LANE_ABSTRACT)/sce_lane_slow.lib $(TOP_LANE_ABSTRACT)/sce_lane_fast.lib &: \
        $(TOP_ABSTRACT_IN)
	@test -f $(TOP_LANE_FILES) || { echo "missing $(TOP_LANE_FILES)"; exit 1; }
	rm -rf $(TOP_LANE_ABSTRACT)
	$(PYTHON) $(ROOT)/flow/sce_top/lane_abstract.py \
	    --rtl $(call top_sources,$(TOP_LANE_FILES)) --out $(TOP_LANE_ABSTRACT)
	@$(STAGE_KEYS) record --only abstract $(TOP_KEYS)

.PHONY: lane-abstract
lane-abstract: $(TOP_LANE_ABSTRACT)/sce_lane.lef

# =====================================================================
# Synthesis
# =====================================================================
TOP_SYNTH_IN      := $(TOP_FILES) $(TOP_LANE_FILES) $(call top_sources,$(TOP_FILES)) \
                     $(call top_sources,$(TOP_LANE_FILES)) $(TOP_SDC) $(TOP_SYNTH_SCRIPT)
TOP_SYNTH_COMMAND  = $(call top_synth_command,$(TOP_LANE_FILES),$(TOP_FILES),$(TOP_SDC),$(TOP_SYNTH),$(TOP_LANE_LIB_SLOW))

$(TOP_NETLIST): $(TOP_SYNTH_IN) $(TOP_LANE_LIB_SLOW)
	@test -f $(TOP_LANE_FILES) || { echo "missing $(TOP_LANE_FILES)"; exit 1; }
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	cd $(ROOT) && $(TOP_SYNTH_COMMAND) \
	    > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/results.txt
	@$(STAGE_KEYS) record --only synth $(TOP_KEYS)

.PHONY: synth-top
synth-top: top-keys .WAIT $(TOP_NETLIST)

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
	@$(STAGE_KEYS) record --only 1_2_yosys $(TOP_KEYS)

$(TOP_FLOORPLAN_MK): $(TOP_LANE_LEF) $(ROOT)/flow/sce_top/floorplan_size.py
	rm -rf $(dir $@)
	$(PYTHON) $(ROOT)/flow/sce_top/floorplan_size.py --lane-lef $(TOP_LANE_LEF) --out $(dir $@)
	@$(STAGE_KEYS) record --only floorplan $(TOP_KEYS)

TOP_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_FLOORPLAN_MK) $(TOP_LANE_LEF) $(TOP_LANE_LIB_FAST)

# =====================================================================
# Stage keys
# =====================================================================
# The top's stages in order, as for the lane (see LANE_KEYS): first the
# lane's abstract if the top uses it, else synthesis reads the hardened
# lane's views as files (the flow's stages find them, and the lane's GDS,
# in the flow's settings). The repair stage is the flow's 5_route here,
# with its script. The final exports and the hand-off views come last.
ifeq ($(TOP_LANE_KIND),abstract)
TOP_LANE_STAGE  = --stage abstract --out $(TOP_LANE_ABSTRACT)/sce_lane.lef $(TOP_LANE_ABSTRACT) --in $(TOP_ABSTRACT_IN)
else
TOP_LANE_INPUTS = $(TOP_VIEW_LIST)
endif

TOP_KEYS = top $(TOP_LANE_STAGE) \
    --stage synth --out $(TOP_NETLIST) $(TOP_SYNTH) --in $(TOP_SYNTH_IN) $(TOP_LANE_INPUTS) \
        --set '$(TOP_SYNTH_COMMAND)' \
    --stage 1_2_yosys --out $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc --in $(TOP_SDC) \
    --stage floorplan --out $(TOP_FLOORPLAN_MK) $(dir $(TOP_FLOORPLAN_MK)) --in $(ROOT)/flow/sce_top/floorplan_size.py \
    --flow '$(TOP_FLOW)' --results $(TOP_RESULTS) --logs $(TOP_LOGS) \
    --stage 5_route --out $(TOP_ECO_REPORT) --in $(ROOT)/flow/sce_top/eco_route.tcl \
    --stage final --out $(TOP_FINAL)/sce_top.gds $(TOP_FINAL) \
        --in $(ROOT)/flow/common/export_layout.tcl $(ROOT)/flow/common/gds_clear_dates.py $(ROOT)/flow/sce_top/report.tcl \
    --stage views --out $(TOP_VIEWS)/sce_top.lef $(TOP_VIEWS) \
        --in $(ROOT)/flow/common/write_views.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)

# On the hardened lane, the lane is made first if its views or GDS are
# missing: in a new build folder, or after a check of the lane's keys
# removed them as out of date.
.PHONY: top-keys
top-keys:
	@for file in $(TOP_LANE_NEEDS); do [ -f $$file ] || { $(MAKE) --no-print-directory views-lane || exit 1; break; }; done
	@$(STAGE_KEYS) check $(TOP_KEYS)

# Each target checks the top's keys before make looks at any file
.PHONY: floorplan-top place-top cts-top grt-top route-top gds-top
floorplan-top: top-keys .WAIT $(TOP_INPUTS)
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW),floorplan,$(TOP_RESULTS)/2_floorplan.odb)

place-top: top-keys .WAIT $(TOP_INPUTS)
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW),place,$(TOP_RESULTS)/3_place.odb)
	$(MAKE) --no-print-directory top-placed-views

cts-top: top-keys .WAIT $(TOP_INPUTS)
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW),cts,$(TOP_RESULTS)/4_cts.odb)
	$(MAKE) --no-print-directory top-cts-views

# Global route alone, to judge congestion before detailed routing
grt-top: top-keys .WAIT $(TOP_INPUTS)
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW),grt,$(TOP_RESULTS)/5_1_grt.odb)

# The router's layout, then the electrical repair on its extracted wires
route-top: top-keys .WAIT $(TOP_INPUTS)
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW),5_3_fillcell,$(TOP_RESULTS)/5_3_fillcell.odb)
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory top-routed-views

# The final layout where sign-off reads it. The flow's finishing steps
# hold the repaired 5_route as it is: left to its own rules, the flow
# remade the filled layout and copied it over the repair whenever its
# files' dates came out in the wrong order (a development build's top
# lost the repair so, and kept 91 pins over the slew limit).
gds-top: top-keys .WAIT $(TOP_INPUTS)
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW),5_3_fillcell,$(TOP_RESULTS)/5_3_fillcell.odb)
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_route.odb
	$(call flow_to,$(TOP_KEYS),$(TOP_FLOW) -o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc,finish,$(TOP_RESULTS)/6_final.gds)
	$(MAKE) --no-print-directory $(TOP_FINAL)/sce_top.gds

# Final exports: DEF, netlist, scan chains, the report with the
# extraction beside it, and the GDS with its dates cleared, written last
$(TOP_FINAL)/sce_top.gds: $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_final \
	    LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_FINAL)/sce_top.def \
	    LAYOUT_NETLIST=$(TOP_FINAL)/sce_top.v
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_FINAL)/scan_chains.txt
	$(MAKE) --no-print-directory top-final-report
	$(PYTHON) $(ROOT)/flow/common/gds_clear_dates.py $(TOP_RESULTS)/6_final.gds $@
	@$(STAGE_KEYS) record --only final $(TOP_KEYS)

# Last stage of the routed layout: the repair of slew and load limits
# with scan_en free, which the flow's functional constraints hold (see
# the script). It takes the place of the flow's plain copy of the
# filled layout to 5_route.odb, from which the finishing steps go on.
TOP_ECO_REPORT := $(TOP_BUILD)/eco_report.txt

.PHONY: top-eco
top-eco: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(ROOT)/flow/sce_top/eco_route.tcl
	rm -f $@ $@.key $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_REPORT)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_REPORT=$(TOP_ECO_REPORT)
	@test -f $@ || { echo "top-eco: no $@"; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc
	@$(STAGE_KEYS) record --only 5_route $(TOP_KEYS)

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
	    LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb REPORT=$(TOP_FINAL)/sce_top.txt CLOCKS_BUILT=1 PARASITICS=extracted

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

# =====================================================================
# Scan enable tree
# =====================================================================
# Arrival, depth and fanout of scan_en on the final layout at each
# corner, with the shift constraints
.PHONY: scan-enable-tree-top
scan-enable-tree-top:
	for corner in slow fast; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/scan_enable_tree.tcl RUN_LOG_NAME_STEM=scan_enable_tree_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef \
	        TREE_SDC=$(TOP_SHIFT_SDC) REPORT=$(TOP_BUILD)/scan_enable_tree_$$corner.txt || exit 1; \
	done
