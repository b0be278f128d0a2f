# With the tree built, the port budgets count from the tree's mean arrival at the registers: the SDC is
# read again (the flow has unset SDC_FILE by now, so its path comes as LAYOUT_SDC), and only then are
# setup and hold repaired.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/common/gated_roots.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
