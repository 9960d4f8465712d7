# ---------------------------------------------------------------------
# handoff.mk  Hand-off views of both revisions
# ---------------------------------------------------------------------
# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode
# of each level, in build/handoff/REVISION/LEVEL. The SPEF of a corner is
# sign-off's extraction where that level's sign-off run read the same DEF,
# else the flow's, which ASAP7's single set of rules makes the same at SS
# and FF.

HANDOFF := $(BUILD)/handoff

.PHONY: handoff handoff-base handoff-aligned

handoff: handoff-base handoff-aligned

# copy_views FOLDER GDS LEF LIB_FOLDER LIB_PREFIX NETLIST SPEF SIGNOFF_RUN SDC_PREFIX
define copy_views
	rm -rf $(1) && mkdir -p $(1)
	cp $(2) $(3) $(6) $(1)/
	cp $(4)/$(5)_*.lib $(1)/
	for corner in SS FF; do \
	    if [ -f $(8)/parasitics/$$corner.spef ] && cmp -s $(8)/layout/final.def $(basename $(2)).def; then \
	        cp $(8)/parasitics/$$corner.spef $(1)/$(5)_$$corner.spef; \
	    else cp $(7) $(1)/$(5)_$$corner.spef; fi; \
	done
	cp $(ROOT)/constraints/$(9)_func.sdc $(ROOT)/constraints/$(9)_shift.sdc $(1)/
	ls $(1)
endef

handoff-base: views-lane views-top
	$(call copy_views,$(HANDOFF)/base/sce_lane,$(BUILD)/sce_lane/final/sce_lane.gds,$(BUILD)/sce_lane/views/sce_lane.lef,\
	    $(BUILD)/sce_lane/views,sce_lane,$(BUILD)/sce_lane/final/sce_lane.v,$(BUILD)/sce_lane/final/sce_lane.spef,\
	    $(BUILD)/signoff/sce_lane-base,sce_lane)
	$(call copy_views,$(HANDOFF)/base/sce_top,$(BUILD)/sce_top/final/sce_top.gds,$(BUILD)/sce_top/views/sce_top.lef,\
	    $(BUILD)/sce_top/views,sce_top,$(BUILD)/sce_top/final/sce_top.v,$(BUILD)/sce_top/final/sce_top.spef,\
	    $(BUILD)/signoff/sce_top-base,sce_top)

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
	    $(BUILD)/signoff/sce_lane-aligned,sce_lane)
	$(call copy_views,$(HANDOFF)/aligned/sce_top,$(ECO_TOP_FINAL)/sce_top.gds,$(ECO_TOP_VIEWS)/sce_top.lef,\
	    $(ECO_TOP_VIEWS),sce_top,$(ECO_TOP_FINAL)/sce_top.v,$(ECO_TOP_RESULTS)/6_final.spef,\
	    $(BUILD)/signoff/sce_top-aligned,sce_top)
