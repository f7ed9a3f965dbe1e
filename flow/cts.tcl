# Timing repair on the built tree
# Port budgets count from the mean register clock arrival, which exists only now, so the
# constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(E5_SDC)
estimate_parasitics -placement

source $::env(E5_FLOW_DIR)/sram_clock.tcl

# Slew and load limits were last repaired before the tree and the SRAM clock taps, and the
# SRAM inputs allow only 0.6 ns of slew, so they are repaired again first.
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
