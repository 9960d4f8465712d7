# ---------------------------------------------------------------------
# eco.mk  Aligned-row ECO on the routed base lane
# ---------------------------------------------------------------------

ECO_LANE_BUILD   := $(BUILD)/aligned/sce_lane
ECO_LANE_WORK    := $(ECO_LANE_BUILD)/flow
ECO_LANE_RESULTS := $(ECO_LANE_WORK)/results/asap7/sce_lane/aligned
ECO_LANE_FINAL   := $(ECO_LANE_BUILD)/final
ECO_LANE_EDITS   := $(ECO_LANE_BUILD)/edits.tcl
ECO_LANE_NETLIST := $(ROOT)/build/aligned/synth/sce_lane.v
# The ECO may use SLVT cells, so its netlist's checks read SLVT too
ECO_CELL_LIBS     = $(LANE_CELL_LIBS) $(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_*.lib*))
ECO_CELL_LEFS     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LANE_MACRO_LEF)

# The base lane's flow, pointed at the revision's own folder. The ECO
# may give a logic cell of a path that still misses the SLVT twin of
# its footprint, so the revision's flow reads SLVT too.
ECO_LANE_FLOW = $(LANE_FLOW) WORK_HOME=$(ECO_LANE_WORK) FLOW_VARIANT=aligned ASAP7_USE_VT="LVT RVT SLVT"
ECO_VT_SETTINGS = ECO_VT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  ECO_VT_SUFFIX=_ASAP7_75t_SL ECO_VT_MARGIN=25

.PHONY: eco-edits-lane eco-lane gds-lane-aligned equiv-lane-aligned views-lane-aligned

# =====================================================================
# Netlist edits
# =====================================================================
# Edits at the points that eco/aligned_points.py names, built from the
# patched RTL's synthesis (its lane_align modules kept apart) on the
# routed base netlist. The base's files are named in full here, since
# this file is read before the Makefile sets the lane's variables.
ECO_POINTS := $(ROOT)/eco/aligned_points.py

$(ECO_LANE_EDITS): $(ECO_LANE_NETLIST) $(BUILD)/sce_lane/final/sce_lane.v $(ECO_POINTS) \
                   $(ROOT)/flow/common/eco_points.py $(ROOT)/flow/common/eco_netlist.py
	mkdir -p $(ECO_LANE_BUILD)
	$(PYTHON) $(ROOT)/flow/common/eco_points.py --new $(ECO_LANE_NETLIST) \
	    --modules $(ROOT)/build/aligned/synth/sce_lane_modules.v --points $(ECO_POINTS) \
	    --layout $(LANE_FINAL)/sce_lane.v --lef $(ECO_CELL_LEFS) --liberty $(LANE_CELL_LIBS) \
	    --prefix eco --out $@

eco-edits-lane: $(ECO_LANE_EDITS)

# The routed base lane, where a build folder has none yet
$(BUILD)/sce_lane/final/sce_lane.v:
	$(MAKE) --no-print-directory gds-lane

# The revision's synthesis, whenever its patched sources are newer. The
# name here is absolute and that of mk/aligned.mk relative, so make
# takes them for two files and the date rule must be repeated.
$(ECO_LANE_NETLIST): $(ALIGNED_SOURCES) $(ALIGNED_SDC) $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory synth-lane-aligned

# =====================================================================
# Layout
# =====================================================================
# The ECO on the routed base (5_route.odb), then the flow's finishing
# steps in the revision's folder. The base's flow holds the scheduler's
# registers 150 ps short (constraints/sce_lane_flow.sdc); the ECO repairs
# against the plain constraints, without those lines, since the margin
# was kept for it.
eco-lane: $(ECO_LANE_EDITS) gds-lane
	rm -rf $(ECO_LANE_WORK) && mkdir -p $(ECO_LANE_RESULTS)
	cp $(LANE_RESULTS)/5_route.odb $(ECO_LANE_RESULTS)/5_3_base.odb
	grep -v '^set_clock_uncertainty -setup 185.0000 \[get_pins' $(LANE_RESULTS)/5_route.sdc > $(ECO_LANE_RESULTS)/5_3_base.sdc
	$(ECO_LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/eco_logic.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_EDITS=$(ECO_LANE_EDITS) ECO_CHAINS_IN=$(LANE_RESULTS)/scan_chains.txt \
	    ECO_CHAINS_OUT=$(ECO_LANE_RESULTS)/scan_chains.txt ECO_REPORT=$(ECO_LANE_BUILD)/eco_report.txt ECO_NAME=eco \
	    $(ECO_VT_SETTINGS)
	cp $(ECO_LANE_RESULTS)/5_3_base.sdc $(ECO_LANE_RESULTS)/5_route.sdc
	$(ECO_LANE_FLOW) do-finish
	$(ECO_LANE_FLOW) do-gds

# Final views where sign-off reads them, as for the base
gds-lane-aligned: eco-lane
	rm -rf $(ECO_LANE_FINAL) && mkdir -p $(ECO_LANE_FINAL)
	$(ECO_LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_final \
	    LAYOUT_ODB=$(ECO_LANE_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_LANE_FINAL)/sce_lane.def
	cp $(ECO_LANE_RESULTS)/6_final.v    $(ECO_LANE_FINAL)/sce_lane.v
	cp $(ECO_LANE_RESULTS)/6_final.sdc  $(ECO_LANE_FINAL)/sce_lane.sdc
	cp $(ECO_LANE_RESULTS)/6_final.spef $(ECO_LANE_FINAL)/sce_lane.spef
	cp $(ECO_LANE_RESULTS)/scan_chains.txt $(ECO_LANE_FINAL)/scan_chains.txt
	$(PYTHON) $(ROOT)/flow/common/gds_clear_dates.py $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_FINAL)/sce_lane.gds

# =====================================================================
# Equivalence
# =====================================================================
# The ECO netlist against the patched RTL, as equiv-lane does for the
# base. The job has no hints: the patched synthesis's stages describe a
# netlist that the ECO is not, and with them the search found no
# relation between the registers.
ECO_LANE_EQUIV := $(ECO_LANE_BUILD)/equivalence

equiv-lane-aligned: gds-lane-aligned
	rm -rf $(ECO_LANE_EQUIV) && mkdir -p $(ECO_LANE_EQUIV)/inputs
	cd $(ROOT) && $(call reference_command,sce_lane,$(ROOT)/build/aligned/rtl/lane_files.f,$(ECO_LANE_EQUIV)/inputs/reference.v,\
	    $(ECO_CELL_LIBS) $(LANE_MACRO_LIBS),scan_out)
	$(PYTHON) $(EQUIV_JOB_SCRIPT) --top sce_lane --design sce_lane \
	    --netlist $(ECO_LANE_FINAL)/sce_lane.v --folder $(ECO_LANE_EQUIV) \
	    --liberty $(ECO_CELL_LIBS) $(LANE_MACRO_LIBS) \
	    --remove-port scan_out --constant scan_en=0 --constant test_mode=0 --clock clk_core
	cd "$$(realpath $(ECO_LANE_EQUIV))" && $(call equiv_command,job.yaml) > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; exit $$status

# =====================================================================
# Lane views
# =====================================================================
# As the base's, one corner a session, from the revision's final layout
ECO_LANE_VIEWS := $(ECO_LANE_BUILD)/views

views-lane-aligned: gds-lane-aligned
	rm -rf $(ECO_LANE_VIEWS) && mkdir -p $(ECO_LANE_VIEWS)
	for corner in $(LANE_VIEW_CORNERS); do \
	    $(ECO_LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(ECO_LANE_RESULTS)/6_final.odb LAYOUT_SPEF=$(ECO_LANE_RESULTS)/6_final.spef \
	        VIEW_LIB=$(ECO_LANE_VIEWS)/sce_lane_$$corner.lib \
	        $$([ $$corner = slow ] && echo VIEW_LEF=$(ECO_LANE_VIEWS)/sce_lane.lef) || exit 1; \
	done

# =====================================================================
# Top
# =====================================================================
# The base's routed top, timed with the aligned lane's views and merged
# with the aligned lane's GDS
ECO_TOP_BUILD   := $(BUILD)/aligned/sce_top
ECO_TOP_WORK    := $(ECO_TOP_BUILD)/flow
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/sce_top/aligned
ECO_TOP_FINAL   := $(ECO_TOP_BUILD)/final

ECO_TOP_FLOW = $(TOP_FLOW) WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=aligned \
               LANE_LEF=$(ECO_LANE_VIEWS)/sce_lane.lef LANE_LIB_SLOW=$(ECO_LANE_VIEWS)/sce_lane_slow.lib \
               LANE_LIB_FAST=$(ECO_LANE_VIEWS)/sce_lane_fast.lib ADDITIONAL_GDS=$(ECO_LANE_FINAL)/sce_lane.gds

.PHONY: eco-top gds-top-aligned

eco-top: views-lane-aligned
	$(MAKE) --no-print-directory gds-top
	rm -rf $(ECO_TOP_WORK) && mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_3_base.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_3_base.sdc
	$(TOP_FLOW) WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=aligned run RUN_SCRIPT=$(ROOT)/flow/sce_top/eco_aligned.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_base ECO_REPORT=$(ECO_TOP_BUILD)/base_slacks.txt ECO_MEASURE=1
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_top/eco_aligned.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_REPORT=$(ECO_TOP_BUILD)/eco_report.txt ECO_BASE_SLACKS=$(ECO_TOP_BUILD)/base_slacks.txt
	cp $(ECO_TOP_RESULTS)/5_3_base.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(ECO_TOP_FLOW) do-finish
	$(ECO_TOP_FLOW) do-gds

gds-top-aligned: eco-top
	rm -rf $(ECO_TOP_FINAL) && mkdir -p $(ECO_TOP_FINAL)
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/export_layout.tcl RUN_LOG_NAME_STEM=export_final \
	    LAYOUT_ODB=$(ECO_TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_TOP_FINAL)/sce_top.def \
	    LAYOUT_NETLIST=$(ECO_TOP_FINAL)/sce_top.v
	$(PYTHON) $(ROOT)/flow/common/gds_clear_dates.py $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/sce_top.gds
	cp $(TOP_BUILD)/final/scan_chains.txt $(ECO_TOP_FINAL)/scan_chains.txt

# =====================================================================
# Sign-off
# =====================================================================
.PHONY: signoff-aligned signoff-lane-aligned signoff-top-aligned

signoff-aligned: signoff-top-aligned

# The revision's benches read its patched sources and generated cases
signoff-lane-aligned: gds-lane-aligned aligned-sources
	signoff run signoff/sce_lane_aligned.toml -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sce_lane-aligned

# The top's make holds the lane's ECO as the lane's run judged it (make
# does not pass -o on to a make of its own)
signoff-top-aligned: signoff-lane-aligned aligned-sources
	$(MAKE) --no-print-directory gds-top-aligned -o eco-lane -o gds-lane-aligned
	signoff run signoff/sce_top_aligned.toml -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/sce_top-aligned

# =====================================================================
# Picture
# =====================================================================
.PHONY: lane-picture-aligned
lane-picture-aligned:
	QT_QPA_PLATFORM=offscreen $(ECO_LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sce_lane/eco_picture.tcl \
	    RUN_LOG_NAME_STEM=eco_picture OPENROAD_EXE=$(VIEWER_EXE) OR_ARGS=-gui $(ECO_VT_SETTINGS) \
	    LAYOUT_DEF=$(ECO_LANE_FINAL)/sce_lane.def START_DEF=$(LANE_FINAL)/sce_lane.def \
	    PICTURE=$(ECO_LANE_FINAL)/sce_lane_aligned.png PICTURE_WIDTH=900
	convert $(ECO_LANE_FINAL)/sce_lane_aligned.png -colors 256 PNG8:$(ROOT)/runs/sce_lane_aligned.png
