# OpenROAD-flow-scripts settings of the derivative `wide`: the base's settings, with one 256x256
# SRAM per trace bank and the floorplan that follows from it.
include $(PROJECT_DIR)/flow/config.mk

export FLOW_VARIANT = wide

# Libraries: the wide macro in place of the 256x64 one
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ECO 1 reserve at sign-off (ps), beyond the base's 95
export TCU_ECO1_RESERVE_PS = 140

# Floorplan: eight macros in one row of four facing pairs along the south edge
export TCU_MACRO_ROWS = 1
export MACRO_CHANNEL = 36
export TCU_TRACE_REGION = 0

# Repair
# Hold is repaired on OpenRCX parasitics after the routed repair too (flow/config.mk says why).
export RCX_HOLD_REPAIR = 1
