# Timing repair on the global routes, before detailed routing
#
# The tops of the 1.1 GHz grade and of release 1.5 skip the repair of the
# global-route step. With their partitions' views its design repair buffered
# thousands of nets into and over the partitions against crosstalk (about
# 10,500 in the grade), which no limit asks for, and routing then overflowed
# (GRT-0232). Without it the routed top had no slew or capacitance
# violation, so only the timing repair is kept, here.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
