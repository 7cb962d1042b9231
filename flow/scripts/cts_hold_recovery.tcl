# After the tree: the SRAM gates' buffers, the clock transition, the scan
# order, then the usual repair

set ::env(SRAM_GATES_ONLY) 1
source $::env(FLOW_SCRIPTS)/cts_sram_gates.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/clock_slew_repair.tcl

source $::env(FLOW_SCRIPTS)/scan_order.tcl

source $::env(FLOW_SCRIPTS)/cts_repair.tcl
