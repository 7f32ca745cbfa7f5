# The port budgets count from the mean arrival of the built tree, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_REPO)/flow/common/clock_wires.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
