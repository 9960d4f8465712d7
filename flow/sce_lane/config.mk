# ---------------------------------------------------------------------
# config.mk  Flow settings of the lane partition
# ---------------------------------------------------------------------
# Read by the flow's Makefile. ROOT, LANE_BUILD and LANE_NETLIST come
# from the project's Makefile.

# =====================================================================
# Design
# =====================================================================
export DESIGN_NAME         = sce_lane
export DESIGN_NICKNAME     = sce_lane
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE            = $(ROOT)/constraints/sce_lane_flow.sdc
export BLOCK_SDC           = $(ROOT)/constraints/sce_lane_flow.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# =====================================================================
# Libraries and corners
# =====================================================================
# LVT comes first, so flops, taps and clock buffers are LVT.
export ASAP7_USE_VT        = LVT RVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =====================================================================
# Floorplan
# =====================================================================
include $(LANE_BUILD)/floorplan/floorplan.mk

# Macros and pins are placed by query right after the core is made. With
# the pins fixed there, the flow skips its own pin placement and the
# global placement that would precede it.
export FOOTPRINT_TCL       = $(LANE_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5
export MACRO_PLACE_HALO    = 1.5 1.5
export PDN_TCL             = $(ROOT)/flow/sce_lane/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# =====================================================================
# Placement
# =====================================================================
export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/scan_stitch.tcl
export SCAN_ORDER          = strips
export SCAN_CHAINS         = 4
export SCAN_ENABLE_TREE    = 32 12

# =====================================================================
# Clock tree
# =====================================================================
# Strong buffers and clock gates keep the tree shallow, since the lane's share
# of the insertion delay is 190 ps, clock gates included.
export PRE_CTS_TCL         = $(ROOT)/flow/common/pre_cts.tcl
export CLOCK_GATE_CELL     = ICGx4_ASAP7_75t_L
export CTS_BUF_LIST        = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(ROOT)/flow/common/post_cts.tcl

# =====================================================================
# Repair and routing
# =====================================================================
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# =====================================================================
# Run
# =====================================================================
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
