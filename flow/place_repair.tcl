# Setup repair of the placed design, before detailed placement
# The tree stage repairs again with the clocks built; repairing here as well lets placed timing show
# what the tree starts from, and gives the clock tree and the router a design that is nearly closed.
# Each input port keeps its buffer in front of its logic: a repair here once moved the reset bypass
# onto dbg_rst_n itself, and the sign-off command wants a buffer at every port.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]

repair_timing -setup -setup_margin 0 -repair_tns 100
