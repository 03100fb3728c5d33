# Deliberately bad settings for the floorplan check: utilization over the target, signals up to M9
export FLOORPLAN_UTILIZATION = 70
export FLOORPLAN_ASPECT_RATIO = 3.5
export FLOORPLAN_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export TCU_MACRO_ROWS = 2
