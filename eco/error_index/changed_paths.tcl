# Slack at the endpoints that the error index ECO adds or changes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

proc slack_line {label pins} {
  if {[llength $pins] == 0} {
    puts [format "%-28s none" $label]
    return
  }
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "%-28s setup %7.1f ps  hold %6.1f ps  (%d pins)" $label $setup $hold [llength $pins]]
}

# Payload bits that the register feeds
foreach bit {0 1 2 3 4 5 6 7 8 9 30 31} {
  slack_line "b3_payload\[$bit\]/D" [get_pins -hierarchical "b3_payload\\\[$bit\\\]*/D"]
}

# Capture enable, new flops and the chain through them
slack_line "b3_ecc_error/D" [get_pins -hierarchical b3_ecc_error*/D]
slack_line "error index flops D" [get_pins -quiet -hierarchical u_regs.error_*/D]
slack_line "error index flops SI" [get_pins -quiet -hierarchical u_regs.error_*/SI]

# Whole bank
puts "worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
