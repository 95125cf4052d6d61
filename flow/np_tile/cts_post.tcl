# np_tile after the clock tree

# Repair setup and hold on the built tree
# The flow has cleared SDC_FILE by now, so the constraints come in by their own name.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
