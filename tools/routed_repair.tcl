# laypnr hook after detailed routing: setup and hold are repaired on extracted parasitics at both
# corners, and the changed nets are routed again.
# Global routing runs without repair, so that the repair cells do not crowd a finished global
# route; the clock tree's delays there also came out up to 30 ps longer than extracted.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
