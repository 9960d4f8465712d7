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

# =====================================================================
# Stage keys
# =====================================================================
# Each saved stage is keyed on the content of what it reads, not on file
# dates (scripts/stage_keys.py, README section 5). A level's targets
# check its keys before anything else: a stage whose key is unchanged is
# kept and dated now, stage after stage, so no date rule remakes it; the
# first stage whose key changed or is missing is removed with every
# stage after it, and the run restarts there. A stage writes its key
# once it has finished. A level's KEYS list its stages in order.
STAGE_KEYS = $(PYTHON) $(ROOT)/scripts/stage_keys.py --root $(ROOT) --build $(BUILD)

# flow_to KEYS FLOW TARGET LAST: the stock flow up to TARGET, unless its
# LAST output is there, which the check leaves only with every stage
# before it. The stages made are keyed; after a failure, all but the
# last of them.
flow_to = @test -f $(4) || { echo '$(2) $(3)'; $(2) $(3) && $(STAGE_KEYS) record --flow $(1); } \
          || { $(STAGE_KEYS) record --flow --failed $(1); exit 1; }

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
LANE_FINAL    := $(LANE_BUILD)/final
LANE_VIEWS    := $(LANE_BUILD)/views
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

LANE_SYNTH_COMMAND = $(call synth_command,sce_lane,$(LANE_FILES),$(LANE_SDC),$(LANE_SYNTH).new,$(LANE_MACRO_LIBS))

# The lane's stages in order, as scripts/stage_keys.py reads them: each
# stage with its outputs (--out, the key beside the first), the files it
# reads (--in, a Tcl script with the project scripts it sources) and its
# settings (--set). At --flow come the stock flow's stages, keyed on
# what the flow reads: config.mk with the makefiles it includes, the
# flow's command line, and the hook scripts and files that the flow's
# settings name for each stage (asked of the flow itself).
LANE_KEYS = lane \
    --stage synth --out $(LANE_NETLIST) $(LANE_SYNTH) \
        --in $(LANE_FILES) $(LANE_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPT) --set '$(LANE_SYNTH_COMMAND)' \
    --stage 1_2_yosys --out $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc --in $(LANE_SDC) \
    --stage floorplan --out $(LANE_BUILD)/floorplan/floorplan.tcl $(LANE_BUILD)/floorplan \
        --in $(ROOT)/flow/floorplan.py --set '$(LANE_CELL_LIBS) $(LANE_MACRO_LEF) $(LANE_CORE)' \
    --flow '$(LANE_FLOW)' --results $(LANE_RESULTS) --logs $(LANE_LOGS) \
    --stage final --out $(LANE_FINAL)/sce_lane.gds $(LANE_FINAL) $(LANE_BUILD)/clock_6_final.txt \
        --in $(addprefix $(ROOT)/flow/common/,export_layout.tcl placement_report.tcl clock_report.tcl \
                                              final_report.tcl picture.tcl gds_clear_dates.py) \
             $(ROOT)/flow/sce_lane/picture.tcl \
    --stage views --after 6_final --out $(LANE_VIEWS)/sce_lane.lef $(LANE_VIEWS) \
        --in $(ROOT)/flow/common/write_views.tcl

.PHONY: lane-keys
lane-keys:
	@$(STAGE_KEYS) check $(LANE_KEYS)

# Synthesis, into a new folder that takes the old one's place once done
$(LANE_NETLIST): $(LANE_FILES) $(LANE_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPT)
	@test -f $(LANE_FILES) || { echo "missing $(LANE_FILES)"; exit 1; }
	rm -rf $(LANE_SYNTH).new && mkdir -p $(LANE_SYNTH).new
	cd $(ROOT) && $(LANE_SYNTH_COMMAND) \
	    > $(LANE_SYNTH).new/synth.log 2>&1 || { tail -20 $(LANE_SYNTH).new/synth.log; exit 1; }
	rm -rf $(LANE_SYNTH) && mv $(LANE_SYNTH).new $(LANE_SYNTH)
	@grep -E '^(cells|registers|area|worst slack)' $(LANE_SYNTH)/results.txt
	@$(STAGE_KEYS) record --only synth $(LANE_KEYS)

# The flow takes the netlist as its synthesis result. Earlier stages are
# removed, because the flow is told never to rebuild from these files.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST) $(LANE_SDC)
	rm -rf $(LANE_WORK) && mkdir -p $(LANE_RESULTS)
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	cp $(LANE_NETLIST) $@
	@$(STAGE_KEYS) record --only 1_2_yosys $(LANE_KEYS)

# Floorplan from the synthesized area, in the core outline that the first
# synthesis gave at 53% utilization and the top is built around
LANE_CORE := 114.372 114.480

$(LANE_BUILD)/floorplan/floorplan.tcl: $(LANE_NETLIST) $(ROOT)/flow/floorplan.py
	rm -rf $(LANE_BUILD)/floorplan && mkdir -p $(LANE_BUILD)/floorplan
	$(PYTHON) $(ROOT)/flow/floorplan.py --netlist $(LANE_NETLIST) \
	    --liberty $(LANE_CELL_LIBS) --macro-lef $(LANE_MACRO_LEF) --core $(LANE_CORE) \
	    --out $(LANE_BUILD)/floorplan | tee $(LANE_BUILD)/floorplan/summary.txt
	@$(STAGE_KEYS) record --only floorplan $(LANE_KEYS)

LANE_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/floorplan/floorplan.tcl

# Each target checks the lane's keys before make looks at any file
.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane gds-lane final-lane
synth-lane: lane-keys .WAIT $(LANE_NETLIST)

floorplan-lane: lane-keys .WAIT $(LANE_INPUTS)
	$(call flow_to,$(LANE_KEYS),$(LANE_FLOW),floorplan,$(LANE_RESULTS)/2_floorplan.odb)

place-lane: lane-keys .WAIT $(LANE_INPUTS)
	$(call flow_to,$(LANE_KEYS),$(LANE_FLOW),place,$(LANE_RESULTS)/3_place.odb)
	$(MAKE) --no-print-directory lane-placed-views

cts-lane: lane-keys .WAIT $(LANE_INPUTS)
	$(call flow_to,$(LANE_KEYS),$(LANE_FLOW),cts,$(LANE_RESULTS)/4_cts.odb)
	$(MAKE) --no-print-directory lane-clock-report LANE_CLOCK_STAGE=4_cts

route-lane: lane-keys .WAIT $(LANE_INPUTS)
	$(call flow_to,$(LANE_KEYS),$(LANE_FLOW),route,$(LANE_RESULTS)/5_route.odb)

# =====================================================================
# Final layout
# =====================================================================
# Sign-off reads the DEF, written from the final database, and the GDS
# that the flow merges with the platform's layer map, cells kept as
# instances. The netlist leaves out fill and tap cells.
gds-lane: lane-keys .WAIT $(LANE_INPUTS)
	$(call flow_to,$(LANE_KEYS),$(LANE_FLOW),finish,$(LANE_RESULTS)/6_final.gds)
	$(MAKE) --no-print-directory $(LANE_FINAL)/sce_lane.gds

final-lane: gds-lane

# The lane's picture in runs/: the final placement with the routing left
# out, units in colour, in 256 colours
.PHONY: lane-picture
lane-picture: gds-lane
	convert $(LANE_FINAL)/sce_lane.png -colors 256 PNG8:$(ROOT)/runs/sce_lane.png

# The top's level check compares the lane's GDS by its bytes. The flow
# stamps its merged GDS with the time, so the copy has its dates cleared.
$(LANE_FINAL)/sce_lane.gds: $(LANE_RESULTS)/6_final.odb
	rm -rf $(LANE_FINAL) $(LANE_BUILD)/clock_6_final.txt && mkdir -p $(LANE_FINAL)
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_final \
	    LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_DEF=$(LANE_FINAL)/sce_lane.def
	cp $(LANE_RESULTS)/6_final.v    $(LANE_FINAL)/sce_lane.v
	cp $(LANE_RESULTS)/6_final.sdc  $(LANE_FINAL)/sce_lane.sdc
	cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL)/sce_lane.spef
	$(MAKE) --no-print-directory lane-placed-views
	$(MAKE) --no-print-directory lane-clock-report LANE_CLOCK_STAGE=6_final
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=lane_final_report \
	    LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_SPEF=$(LANE_RESULTS)/6_final.spef REPORT=$(LANE_FINAL)/report.txt
	QT_QPA_PLATFORM=offscreen $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_lane/picture.tcl RUN_LOG_NAME_STEM=final_picture \
	    OPENROAD_EXE=$(VIEWER_EXE) OR_ARGS=-gui LAYOUT_DEF=$(LANE_FINAL)/sce_lane.def PICTURE=$(LANE_FINAL)/sce_lane.png \
	    REGIONS=$(LANE_BUILD)/floorplan/regions.tcl PICTURE_WIDTH=900
	$(PYTHON) $(ROOT)/flow/common/gds_clear_dates.py $(LANE_RESULTS)/6_final.gds $@
	@$(STAGE_KEYS) record --only final $(LANE_KEYS)

# =====================================================================
# Views for the top
# =====================================================================
# Abstract LEF and one Liberty view a corner, each corner in a session
# of its own. With several corners loaded, every view would take the slow
# clock-to-output. The slow session comes last and writes the LEF.
LANE_VIEW_CORNERS := fast typical slow

.PHONY: views-lane
views-lane: gds-lane
	$(MAKE) --no-print-directory $(LANE_VIEWS)/sce_lane.lef

$(LANE_VIEWS)/sce_lane.lef $(LANE_VIEW_CORNERS:%=$(LANE_VIEWS)/sce_lane_%.lib) &: $(LANE_RESULTS)/6_final.odb
	rm -rf $(LANE_VIEWS) && mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_VIEW_CORNERS); do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_SPEF=$(LANE_RESULTS)/6_final.spef \
	        VIEW_LIB=$(LANE_VIEWS)/sce_lane_$$corner.lib \
	        $$([ $$corner = slow ] && echo VIEW_LEF=$(LANE_VIEWS)/sce_lane.lef) || exit 1; \
	done
	@$(STAGE_KEYS) record --only views $(LANE_KEYS)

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

# Arrival, depth and fanout of scan_en on the final layout at each
# corner, with the shift constraints
.PHONY: scan-enable-tree-lane
scan-enable-tree-lane:
	for corner in slow fast; do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/scan_enable_tree.tcl RUN_LOG_NAME_STEM=scan_enable_tree_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(LANE_RESULTS)/6_final.odb LAYOUT_SPEF=$(LANE_RESULTS)/6_final.spef \
	        TREE_SDC=$(ROOT)/constraints/sce_lane_shift.sdc REPORT=$(LANE_BUILD)/scan_enable_tree_$$corner.txt || exit 1; \
	done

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

# A build folder made before stage keys: keys for the outputs there, taken
# as they are, where each stage before is complete
.PHONY: adopt-keys
adopt-keys:
	$(STAGE_KEYS) adopt $(LANE_KEYS)
	$(STAGE_KEYS) adopt $(TOP_KEYS)
