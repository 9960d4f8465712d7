# ---------------------------------------------------------------------
# top_views.mk  Hand-off views of the top level
# ---------------------------------------------------------------------

TOP_VIEWS        := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := fast slow

.PHONY: views-top
views-top: gds-top
	$(MAKE) --no-print-directory $(TOP_VIEWS)/sce_top.lef

# One corner a session, with ideal input drivers, since the model would
# otherwise count the port driver into every arc
$(TOP_VIEWS)/sce_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/sce_top.gds
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef \
	        VIEW_NAME=sce_top VIEW_IDEAL_DRIVE=1 VIEW_LIB=$(TOP_VIEWS)/sce_top_$$corner.lib \
	        $$([ $$corner = slow ] && echo VIEW_LEF=$@) || exit 1; \
	done
	cp $(TOP_FINAL)/sce_top.v $(TOP_FINAL)/sce_top.spef $(TOP_VIEWS)/
	cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS)/
	cp $(TOP_FINAL)/sce_top.gds $(TOP_VIEWS)/
	@$(STAGE_KEYS) record --only views $(TOP_KEYS)
