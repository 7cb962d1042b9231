# Typical timing view of a partition, for the top's typical corner
#
# The partitions write slow and fast views only. The top's power and clock
# checks run at the typical corner, so we write that view here from the
# partition's final database, in a session with the typical libraries alone,
# and from its views SDC, which has no set_driving_cell.

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(PARTITION_RESULTS)

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro $::env(PARTITION_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $results/6_final.odb
read_sdc $results/6_views.sdc
source $platform/setRC.tcl
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The view counts the clock from the partition's pin, not from a source
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW)
