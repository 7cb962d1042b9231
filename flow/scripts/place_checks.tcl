# Checks that stop the flow at placement

# Every endpoint timed and clocked
set report $::env(REPORTS_DIR)/3_setup_checks.rpt
check_setup -unconstrained_endpoints -no_clock -verbose > $report
set channel [open $report]
set findings [regexp -all -line {^Warning: There (is|are) [0-9]+ } [read $channel]]
close $channel
if {$findings > 0} {
  error "placement checks: unconstrained or unclocked endpoints, see $report"
}

# Legal cells and macros
check_placement -verbose

# Every supply pin on its net, and each net's grid in one piece
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "placement checks: [llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 2]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "placement checks: all endpoints constrained, placement legal, supplies connected"
