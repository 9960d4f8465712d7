# ---------------------------------------------------------------------
# Makefile  Build of the string construction engine
# ---------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON    ?= python3

include $(ROOT)/tools/tools.mk
-include $(wildcard $(ROOT)/mk/*.mk)

.PHONY: all
all: place-lane

# Words of a file list that name sources, without comments and options
list_sources = $(foreach word,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) 2>/dev/null),\
                 $(if $(filter -% +%,$(word)),,$(if $(wildcard $(word)),$(word),$(dir $(1))$(word))))

# Cells the layout may not use. DFFHQx4 has no scan twin, and cells of
# fractional drive crowd the routing. Scan flops are allowed, since the
# flow swaps them in and repair may resize them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*

# =====================================================================
# Lane
# =====================================================================
LANE_FILES    := $(ROOT)/rtl/lane_files.f
LANE_SOURCES   = $(call list_sources,$(LANE_FILES))
LANE_BUILD    := $(BUILD)/sce_lane
LANE_SYNTH    := $(LANE_BUILD)/synth
LANE_NETLIST  := $(LANE_SYNTH)/sce_lane.v
LANE_SDC      := $(ROOT)/constraints/sce_lane_flow.sdc
LANE_WORK     := $(LANE_BUILD)/flow
LANE_RESULTS  := $(LANE_WORK)/results/asap7/sce_lane/base
LANE_LOGS     := $(LANE_WORK)/logs/asap7/sce_lane/base
LANE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LANE_MACRO_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LANE_CELL_LIBS   = $(foreach group,AO INVBUF OA SEQ SIMPLE,\
                     $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_[LR]VT_SS_*.lib*))

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/sce_lane/config.mk \
            FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(LANE_WORK) FLOW_VARIANT=base \
            ROOT=$(ROOT) LANE_BUILD=$(LANE_BUILD) LANE_NETLIST=$(LANE_NETLIST) \
            OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
            -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

# Synthesis. A run that fails leaves the last netlist in place, so the
# layout stages stay usable while the RTL is being edited.
$(LANE_NETLIST): $(LANE_FILES) $(LANE_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPT)
	@test -f $(LANE_FILES) || { echo "missing $(LANE_FILES)"; exit 1; }
	rm -rf $(LANE_SYNTH).new && mkdir -p $(LANE_SYNTH).new
	cd $(ROOT) && $(call synth_command,sce_lane,$(LANE_FILES),$(LANE_SDC),$(LANE_SYNTH).new,$(LANE_MACRO_LIBS)) \
	    > $(LANE_SYNTH).new/synth.log 2>&1 || { tail -20 $(LANE_SYNTH).new/synth.log; exit 1; }
	rm -rf $(LANE_SYNTH) && mv $(LANE_SYNTH).new $(LANE_SYNTH)
	@grep -E '^(cells|registers|area|worst slack)' $(LANE_SYNTH)/results.txt

# The flow takes the netlist as its synthesis result. Earlier stages are
# removed, because the flow is told never to rebuild from these files.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST) $(LANE_SDC)
	rm -rf $(LANE_WORK) && mkdir -p $(LANE_RESULTS)
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	cp $(LANE_NETLIST) $@

# Floorplan sizes from the synthesized area
$(LANE_BUILD)/floorplan/floorplan.tcl: $(LANE_NETLIST) $(ROOT)/flow/floorplan.py
	mkdir -p $(LANE_BUILD)/floorplan
	$(PYTHON) $(ROOT)/flow/floorplan.py --netlist $(LANE_NETLIST) \
	    --liberty $(LANE_CELL_LIBS) --macro-lef $(LANE_MACRO_LEF) \
	    --out $(LANE_BUILD)/floorplan | tee $(LANE_BUILD)/floorplan/summary.txt

LANE_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/floorplan/floorplan.tcl

# Scripts and settings of each saved stage. The flow rebuilds a stage only
# when the stage before it changed, so a stage older than one of its own
# files is removed first, and the run restarts there.
LANE_STAGE_FILES := \
    2_1_floorplan.odb:$(ROOT)/flow/sce_lane/config.mk \
    2_1_floorplan.odb:$(LANE_BUILD)/floorplan/floorplan.tcl \
    2_1_floorplan.odb:$(ROOT)/flow/common/scan_swap.tcl \
    2_4_floorplan_pdn.odb:$(ROOT)/flow/sce_lane/pdn.tcl \
    3_3_place_gp.odb:$(ROOT)/flow/common/scan_stitch.tcl \
    4_1_cts.odb:$(ROOT)/flow/common/pre_cts.tcl \
    4_1_cts.odb:$(ROOT)/flow/common/post_cts.tcl \
    4_1_cts.odb:$(ROOT)/flow/common/scan_reorder.tcl

define lane_refresh
	@for entry in $(LANE_STAGE_FILES); do \
	    stage=$(LANE_RESULTS)/$${entry%%:*}; file=$${entry#*:}; \
	    if [ -f $$stage ] && [ $$file -nt $$stage ]; then \
	        echo "$$(basename $$stage) is older than $$(basename $$file), rebuilt from there"; rm -f $$stage; \
	    fi; \
	done
endef

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane gds-lane final-lane
synth-lane: $(LANE_NETLIST)

floorplan-lane: $(LANE_INPUTS)
	$(lane_refresh)
	$(LANE_FLOW) floorplan

place-lane: $(LANE_INPUTS)
	$(lane_refresh)
	$(LANE_FLOW) place
	$(MAKE) --no-print-directory lane-placed-views

cts-lane: $(LANE_INPUTS)
	$(lane_refresh)
	$(LANE_FLOW) cts
	$(MAKE) --no-print-directory lane-clock-report LANE_CLOCK_STAGE=4_cts

route-lane: $(LANE_INPUTS)
	$(lane_refresh)
	$(LANE_FLOW) route

# =====================================================================
# Final layout
# =====================================================================
# Sign-off reads the DEF, written from the final database, and the GDS
# that the flow merges with the platform's layer map, cells kept as
# instances. The netlist leaves out fill and tap cells.
LANE_FINAL := $(LANE_BUILD)/final

gds-lane: $(LANE_INPUTS)
	$(lane_refresh)
	$(LANE_FLOW) finish
	$(MAKE) --no-print-directory $(LANE_FINAL)/sce_lane.gds

final-lane: gds-lane

# The top's level check compares the lane's GDS by its bytes. The flow
# merges the GDS again on every call and stamps it with the time, so the
# copy is taken only from a new final database, with its dates cleared.
$(LANE_FINAL)/sce_lane.gds: $(LANE_RESULTS)/6_final.odb
	rm -rf $(LANE_FINAL) && mkdir -p $(LANE_FINAL)
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_final \
	    LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_DEF=$(LANE_FINAL)/sce_lane.def
	cp $(LANE_RESULTS)/6_final.v    $(LANE_FINAL)/sce_lane.v
	cp $(LANE_RESULTS)/6_final.sdc  $(LANE_FINAL)/sce_lane.sdc
	cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL)/sce_lane.spef
	$(MAKE) --no-print-directory lane-placed-views
	$(MAKE) --no-print-directory lane-clock-report LANE_CLOCK_STAGE=6_final
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=lane_final_report \
	    LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_SPEF=$(LANE_RESULTS)/6_final.spef REPORT=$(LANE_FINAL)/report.txt
	QT_QPA_PLATFORM=offscreen $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=final_picture \
	    OPENROAD_EXE=$(VIEWER_EXE) LAYOUT_DEF=$(LANE_FINAL)/sce_lane.def PICTURE=$(LANE_FINAL)/sce_lane.png \
	    PICTURE_RESOLUTION=0.3
	$(PYTHON) $(ROOT)/flow/common/gds_clear_dates.py $(LANE_RESULTS)/6_final.gds $@

# =====================================================================
# Views for the top
# =====================================================================
# Abstract LEF and one Liberty view a corner, each corner in a session
# of its own. With several corners loaded, every view would take the slow
# clock-to-output. The slow session comes last and writes the LEF.
LANE_VIEWS        := $(LANE_BUILD)/views
LANE_VIEW_CORNERS := fast typical slow

.PHONY: views-lane
views-lane: gds-lane
	$(MAKE) --no-print-directory $(LANE_VIEWS)/sce_lane.lef

$(LANE_VIEWS)/sce_lane.lef: $(LANE_RESULTS)/6_final.odb
	rm -rf $(LANE_VIEWS) && mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_VIEW_CORNERS); do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_SPEF=$(LANE_RESULTS)/6_final.spef \
	        VIEW_LIB=$(LANE_VIEWS)/sce_lane_$$corner.lib \
	        $$([ $$corner = slow ] && echo VIEW_LEF=$@) || exit 1; \
	done

# =====================================================================
# Reports on saved stages
# =====================================================================
# Placed views: DEF for sign-off, netlist for the equivalence check,
# slack and density report, and picture
LANE_PLACED_DEF     := $(LANE_BUILD)/sce_lane_placed.def
LANE_PLACED_NETLIST := $(LANE_BUILD)/sce_lane_placed.v

.PHONY: lane-placed-views
lane-placed-views:
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_placed \
	    LAYOUT_ODB=$(LANE_RESULTS)/3_place.odb LAYOUT_DEF=$(LANE_PLACED_DEF) LAYOUT_NETLIST=$(LANE_PLACED_NETLIST)
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/placement_report.tcl RUN_LOG_NAME_STEM=placement_report \
	    LAYOUT_ODB=$(LANE_RESULTS)/3_place.odb REGIONS=$(LANE_BUILD)/floorplan/regions.tcl \
	    REPORT=$(LANE_BUILD)/placement_report.txt
	QT_QPA_PLATFORM=offscreen $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	    OPENROAD_EXE=$(VIEWER_EXE) LAYOUT_DEF=$(LANE_PLACED_DEF) PICTURE=$(LANE_BUILD)/sce_lane_placed.png

# Clock arrivals on a saved stage, with the final extraction at the end
LANE_CLOCK_STAGE ?= 4_cts

.PHONY: lane-clock-report
lane-clock-report:
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(LANE_CLOCK_STAGE) \
	    LAYOUT_ODB=$(LANE_RESULTS)/$(LANE_CLOCK_STAGE).odb REPORT=$(LANE_BUILD)/clock_$(LANE_CLOCK_STAGE).txt \
	    $(if $(filter 6_final,$(LANE_CLOCK_STAGE)),LAYOUT_SPEF=$(LANE_RESULTS)/6_final.spef)

# =====================================================================
# Sign-off
# =====================================================================
# The timing groups alone, between layouts. The whole run is signoff-lane.
SIGNOFF_JOBS ?= 8

.PHONY: signoff-lane-timing
signoff-lane-timing:
	signoff run signoff/sce_lane.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lane_timing \
	    --only slack,electrical,clocks,sdc,constrained,exceptions

# =====================================================================
# Continuous integration
# =====================================================================
# The lane through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected
# supply.
.PHONY: ci-flow
ci-flow: place-lane
	for sdc in $(LANE_CHECK_SDC); do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/check_layout.tcl \
	        RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) \
	        LAYOUT_ODB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=$$sdc || exit 1; \
	done

LANE_CHECK_SDC := $(ROOT)/constraints/sce_lane_func.sdc $(ROOT)/constraints/sce_lane_shift.sdc $(LANE_SDC)

# =====================================================================
# Equivalence
# =====================================================================
LANE_EQUIV := $(LANE_BUILD)/equivalence

# The placed netlist, brought up to date with the RTL first
.PHONY: equiv-lane
equiv-lane: place-lane
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/inputs
	cd $(ROOT) && $(call reference_command,sce_lane,$(LANE_FILES),$(LANE_EQUIV)/inputs/reference.v,\
	    $(LANE_CELL_LIBS) $(LANE_MACRO_LIBS),scan_out)
	$(PYTHON) $(EQUIV_JOB_SCRIPT) --top sce_lane --design sce_lane \
	    --netlist $(LANE_PLACED_NETLIST) --folder $(LANE_EQUIV) \
	    --liberty $(LANE_CELL_LIBS) $(LANE_MACRO_LIBS) --stages $(LANE_SYNTH)/stages \
	    --remove-port scan_out --constant scan_en=0 --constant test_mode=0 --clock clk_core
	cd "$$(realpath $(LANE_EQUIV))" && $(call equiv_command,job.yaml) > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; exit $$status

# =====================================================================
# Housekeeping
# =====================================================================
.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE_BUILD)
