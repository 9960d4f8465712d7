# ---------------------------------------------------------------------
# equiv_top.mk  Routed top against its RTL, lanes as boxes
# ---------------------------------------------------------------------

# The lanes are compared at their pins. The reference takes the lane's
# ports from its RTL, and the job reads the lane's slow view as the cell
# that the netlist instantiates. The top's variables are set by
# top_flow.mk and eco.mk, so they are used in recipes alone.

.PHONY: equiv-top equiv-top-aligned

# The job is kept small enough to run beside a sign-off
TOP_EQUIV_THREADS ?= 4
TOP_EQUIV_MEMORY  ?= 10
TOP_EQUIV_BUDGET  ?= 2700

# equiv_top FOLDER LANE_LIST TOP_LIST NETLIST LANE_VIEW
define equiv_top
rm -rf $(1) && mkdir -p $(1)/inputs
cd $(ROOT) && $(call top_reference_command,$(2),$(3),$(1)/inputs/reference.v,$(LANE_CELL_LIBS),scan_out)
$(PYTHON) $(EQUIV_JOB_SCRIPT) --top sce_top --design sce_top \
    --netlist $(4) --folder $(1) --liberty $(LANE_CELL_LIBS) --box-view $(5) \
    --stages $(TOP_SYNTH)/stages --remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
    --clock clk_core --clock clk_noc \
    --threads $(TOP_EQUIV_THREADS) --memory $(TOP_EQUIV_MEMORY) --budget $(TOP_EQUIV_BUDGET)
cd "$$(realpath $(1))" && $(call equiv_command,job.yaml) > equivalence.log 2>&1; \
    status=$$?; tail -5 equivalence.log; exit $$status
endef

# =====================================================================
# Base
# =====================================================================
TOP_EQUIV         = $(TOP_BUILD)/equivalence
TOP_EQUIV_NETLIST = $(TOP_FINAL)/sce_top.v

equiv-top: gds-top
	$(call equiv_top,$(TOP_EQUIV),$(TOP_LANE_FILES),$(TOP_FILES),$(TOP_EQUIV_NETLIST),$(TOP_LANE_LIB_SLOW))

# =====================================================================
# Aligned revision
# =====================================================================
# The revision's top netlist is the base's, so its synthesis stages
# still guide the search. The reference is the patched copy's top, with
# the aligned lane's ports and view.
ECO_TOP_EQUIV         = $(ECO_TOP_BUILD)/equivalence
ECO_TOP_EQUIV_NETLIST = $(ECO_TOP_FINAL)/sce_top.v
ECO_TOP_LANE_VIEW     = $(ECO_LANE_VIEWS)/sce_lane_slow.lib

equiv-top-aligned: gds-top-aligned aligned-sources
	$(call equiv_top,$(ECO_TOP_EQUIV),$(ROOT)/$(ALIGNED_LANE_FILES),$(ROOT)/$(ALIGNED_TOP_FILES),$(ECO_TOP_EQUIV_NETLIST),$(ECO_TOP_LANE_VIEW))
