# laypnr's global-route messages that the build's summaries quote: the gcell edges over capacity
# and the tightest area
GRT_OVERFLOW_MESSAGE = GRT-9010
GRT_TIGHTEST_MESSAGE = GRT-9011
