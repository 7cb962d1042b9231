# Repair after the clock tree
#
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only give once the tree is built, so they are read again
# here and the flow's own repair in the clock-tree step is skipped.

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(FLOW_SCRIPTS)/vt_plan.tcl
