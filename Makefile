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

# Synthesis
$(LANE_NETLIST): $(LANE_FILES) $(LANE_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPT)
	@test -f $(LANE_FILES) || { echo "missing $(LANE_FILES)"; exit 1; }
	rm -rf $(LANE_SYNTH) && mkdir -p $(LANE_SYNTH)
	cd $(ROOT) && $(call synth_command,sce_lane,$(LANE_FILES),$(LANE_SDC),$(LANE_SYNTH),$(LANE_MACRO_LIBS)) \
	    > $(LANE_SYNTH)/synth.log 2>&1 || { tail -20 $(LANE_SYNTH)/synth.log; exit 1; }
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

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane gds-lane
synth-lane: $(LANE_NETLIST)

floorplan-lane: $(LANE_INPUTS)
	$(LANE_FLOW) floorplan

place-lane: $(LANE_INPUTS)
	$(LANE_FLOW) place
	$(MAKE) --no-print-directory lane-placed-views

cts-lane: $(LANE_INPUTS)
	$(LANE_FLOW) cts

route-lane: $(LANE_INPUTS)
	$(LANE_FLOW) route

gds-lane: $(LANE_INPUTS)
	$(LANE_FLOW) finish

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
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	    OPENROAD_EXE=$(VIEWER_EXE) LAYOUT_DEF=$(LANE_PLACED_DEF) PICTURE=$(LANE_BUILD)/sce_lane_placed.png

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
