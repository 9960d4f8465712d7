# ---------------------------------------------------------------------
# config.mk  Flow settings of the top level
# ---------------------------------------------------------------------
# Read by the flow's Makefile. ROOT, TOP_BUILD, TOP_NETLIST, the lane
# views (LANE_LEF, LANE_LIB_SLOW, LANE_LIB_FAST, LANE_VIEW_KIND) and the
# floorplan sizes (TOP_FLOORPLAN_MK) come from mk/top_flow.mk.

# =====================================================================
# Design
# =====================================================================
export DESIGN_NAME         = sce_top
export DESIGN_NICKNAME     = sce_top
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(ROOT)/constraints/sce_top_func.sdc
export BLOCK_SDC           = $(ROOT)/constraints/sce_top_func.sdc

export ADDITIONAL_LEFS     = $(LANE_LEF)
export ADDITIONAL_LIBS     = $(LANE_LIB_SLOW)

# =====================================================================
# Libraries and corners
# =====================================================================
# LVT comes first, so flops, taps and clock buffers are LVT.
export ASAP7_USE_VT        = LVT RVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# =====================================================================
# Floorplan
# =====================================================================
# Die, lane rows and the west region, sized from the lane view
include $(TOP_FLOORPLAN_MK)

export FOOTPRINT_TCL       = $(ROOT)/flow/sce_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/sce_top/post_floorplan.tcl
export SCAN_KEEP_FLOPS     = *reset_sync*
export SCAN_READ_SDC       = 1
export MACRO_ROWS_HALO_X   = $(TOP_ROW_HALO)
export MACRO_ROWS_HALO_Y   = $(TOP_ROW_HALO)
export MACRO_PLACE_HALO    = $(TOP_ROW_HALO) $(TOP_ROW_HALO)

# The chip's M8 straps, taken as VDD and VSS pairs at this pitch, set
# the supply feed points written for the drop analysis.
export PDN_TCL             = $(ROOT)/flow/sce_top/pdn.tcl
export POST_PDN_TCL        = $(ROOT)/flow/sce_top/power_sources.tcl
export TOP_M8_PITCH        = 21.6

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# =====================================================================
# Placement
# =====================================================================
export PLACE_DENSITY         = 0.50

# Port buffers would come ahead of global placement and join no group,
# so the placer would push them out of the west region, away from their
# ports. They are inserted once the fence is released.
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/sce_top/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/sce_top/post_place.tcl
export SCAN_ORDER            = domains
export SCAN_CHAINS_BY_CLOCK  = clk_core {32 33 34 35} clk_noc {36 37}

# =====================================================================
# Clock tree
# =====================================================================
# The lanes are held off the tree and fed by the trunk afterwards. The
# FIFO entry gates drive over a thousand flops each, so they become the
# lane's stronger gate, and the tree uses the lane's two strong buffers.
export PRE_CTS_TCL            = $(ROOT)/flow/sce_top/clock_prepare.tcl
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_L
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL           = $(ROOT)/flow/sce_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER  = M6

# The abstract's arcs count from the lane pin, so its lane latency is 0.
# The hardened lane's views carry its own clock tree in their arcs, so
# the trunk must reach its pins that much (the lane's mean register
# arrival at the slow corner, from its clock report) ahead of the top's
# registers, which takes fewer and longer trunk steps.
ifeq ($(LANE_VIEW_KIND),hardened)
export TOP_LANE_CLOCK_LATENCY = 178
export TOP_TRUNK_STEP         = 200
else
export TOP_LANE_CLOCK_LATENCY = 0
export TOP_TRUNK_STEP         = 70
endif

# =====================================================================
# Repair and routing
# =====================================================================
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/sce_top/pre_global_route.tcl
# Sign-off's extraction read one lane input 10.6 ps worse for hold and
# the scan enable's slew at the dispatch registers 12% over the flow's,
# so both repairs keep a margin beyond that. On the lane of run 26 it
# read lane 7's out_data into the egress FIFO 17 ps worse for setup than
# the flow (T24: flow +5.9 ps, sign-off -11.2 ps), so setup repair keeps
# 25 ps.
export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 25
export SLEW_MARGIN          = 20

# =====================================================================
# Run
# =====================================================================
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# =====================================================================
# Checks
# =====================================================================
# The lane views' scan_en pins are held by case analysis, which the
# timer notes once for each lane model.
export CHECK_QUIET_MESSAGES = STA-3793
