# Synthesis of one level, with the SYNTH_* settings that tools/synth.mk exports

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries, in the order of SYNTH_LIBS
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}

# Cells left out
# The placement swaps every flop for SDFHx1, which has only QN, so
# DFFHQNx1 is the one flop allowed and the swap stays one for one. The weak
# xp and x1p cells are barred as in the platform's own settings.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFASRHQN* DFFHQNx2* DFFHQNx3* DFFHQx* DFFL* DHLx* DLLx* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Registers stay by name and polarity, so the RTL check and equivalence pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl -top $top {*}$read_options {*}$env(SYNTH_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the depth
# of the clock tree is taken out of the estimate, as sign-off times them.
set_layout_estimate -figures {latency 0}

# Build
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_worst_slack -max > $out/worst_slack.txt
report_estimate > $out/estimate.txt
report_checks -group_path_count 10 -format end > $out/paths_end.txt
report_checks -group_path_count 10 > $out/paths.txt

write_netlist $out/$top.v
