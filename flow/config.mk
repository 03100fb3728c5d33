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
export MACRO_CHANNEL = 19
export MACRO_CHANNEL_DENSITY = 0.5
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
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The tree's repair waits for the constraints to be read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/tcu_flow.sdc
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
