# Placed design as DEF, for the early sign-off, the floorplan check and the picture
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(DEF)
