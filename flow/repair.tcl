# Setup is repaired here against ideal clocks, before legalization, so that the clock
# tree starts from a placement that meets. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
