# Slack at the endpoints that the error source ECO adds or changes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

proc slack_line {label pins} {
  if {[llength $pins] == 0} {
    puts [format "%-34s none" $label]
    return
  }
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  if {$setup > 1e6} {
    puts [format "%-34s unconstrained" $label]
    return
  }
  puts [format "%-34s setup %7.1f ps  hold %6.1f ps" $label $setup $hold]
}

# Read path, new flop and chain
slack_line "b3_payload\[29\]/D" [get_pins -hierarchical "b3_payload\\\[29\\\]*/D"]
slack_line "spare_bank_c08_sdff_0/D" [get_pins -quiet spare_bank_c08_sdff_0/D]
slack_line "spare_bank_c08_sdff_0/SI" [get_pins -quiet spare_bank_c08_sdff_0/SI]
slack_line "u_regs.error_index\[9\]/SI" [get_pins -hierarchical "u_regs.error_index\\\[9\\\]*/SI"]

# Flops on the new flop's clock leaf and behind the tapped operation bit
slack_line "error index flops D" [get_pins -hierarchical u_regs.error_*/D]
slack_line "through b2_op\[1\]/QN" [get_pins -hierarchical "b2_op\\\[1\\\]*/QN"]

# Whole bank
puts "worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
