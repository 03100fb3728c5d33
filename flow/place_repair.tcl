# Setup repair of the placed design, before detailed placement
# The tree stage repairs again with the clocks built; repairing here as well lets placed timing show
# what the tree starts from, and gives the clock tree and the router a design that is nearly closed.
repair_timing -setup -setup_margin 0 -repair_tns 100
