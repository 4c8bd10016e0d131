# Timing repair after the clock tree

# Re-read the constraints so that port budgets follow the built tree
set ::clock_tree_built 1
source $::env(DAU_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
