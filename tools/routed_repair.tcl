# laypnr hook after detailed routing: setup and hold are repaired on extracted parasitics at both
# corners, and the changed nets are routed again.
# Global routing runs without repair, so that the repair cells do not crowd a finished global
# route; the clock tree's delays there also came out up to 30 ps longer than extracted.
# Hold is padded to the margin alone (-hold_missed_only). Left to itself, the repair keeps up to
# about 20 ps more in hand at FF where the launching and capturing clock pins part early in the
# tree, against later changes to the tree, and none follow this step. Every ret_* budget counts
# from one register on another branch, so all retirement inputs were padded so (run 015).
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}
