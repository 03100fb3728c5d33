# OpenROAD-flow-scripts settings for tcu, by stage. TCU_NETLIST and PROJECT_DIR come from the
# top-level Makefile.

export DESIGN_NAME = tcu
export DESIGN_NICKNAME = tcu
export PLATFORM = asap7
export FLOW_VARIANT = base
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TCU_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/tcu_flow.sdc

# Libraries: three thresholds, slow and fast corners, the SRAM in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# Floorplan
export FLOORPLAN_UTILIZATION = 55
export FLOORPLAN_ASPECT_RATIO = 3.5
export FLOORPLAN_MARGIN = 1.08
# The core of the outline sized at RTL freeze from these two settings (455.976 x 130.14 um)
export CORE_SITES = 8444
export CORE_ROWS = 482
export TCU_MACRO_ROWS = 2
export MACRO_CHANNEL = 19
export MACRO_CHANNEL_DENSITY = 0.5
export TCU_CHANNEL_BLOCKAGES = 0
export TCU_TRACE_REGION = 0
export MACRO_ROW_GAP = 0.27
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
# Spare cells take fixed sites after global placement and repair, before detailed placement.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
# At 0.62 the logic crowded the west half of the strip, where global routing overflowed, and left
# the ends of the strip empty.
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Wire values of every stage's estimates
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# Clock tree
# Trunks from the west edge first, then the tree builder from where they end. CTS_TOOL_ARGS holds
# the tool's own bound on skew.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_BUF_CELL = BUFx12_ASAP7_75t_L
export CTS_ARGS = -root_buf $(CTS_BUF_CELL) \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    $(CTS_TOOL_ARGS)
# The tree's repair waits for the constraints to be read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/tcu_flow.sdc
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# Repair at both corners, after the tree and after detailed routing
export HOLD_SLACK_MARGIN = 10
# After the routed repair, hold is repaired once more on the parasitics that OpenRCX extracts with the
# platform's via resistances (flow/rcx_parasitics.tcl). The router's own extraction read the SRAM's
# clock branch lighter on the base of release 1.2, where the write data kept 8.5 ps of hold at FF
# against 3.8 ps at sign-off (runs 015 to 017). Off for the base, because it would change the layout
# of release 1.2.
export RCX_HOLD_REPAIR = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
# Routed by slack, the few nets that the router kept straight left one or two gcell edges a
# track over capacity, so global routing goes by congestion alone.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose
# Repair cells added to a finished global route left it a track over here and there, so repair
# waits for the extracted parasitics after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1

# Final report
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
