# Flat timing of rfu_top with every partition's own netlist and parasitics, one mode and corner a session

proc fail {message} {
  puts "flat-timing $::env(FLAT_MODE) $::env(FLAT_CORNER): FAIL ($message)"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_FRONTEND_NETLIST FLAT_FRONTEND_SPEF
              FLAT_BANK_NETLIST FLAT_BANK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat-timing: FAIL ($name is not set)"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Path report, when asked for. An old one is removed first, so that a session
# that stops early leaves none.
if {[info exists ::env(FLAT_REPORT_DIR)] && $::env(FLAT_REPORT_DIR) ne ""} {
  set report [file join $::env(FLAT_REPORT_DIR) $mode.$corner.rpt]
  file delete $report
}

# Constraints of the mode: the grade's own functional SDC, or the 1.0 GHz part's
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
} else {
  set sdc constraints/rfu_top.$mode.sdc
}
puts "flat-timing $mode $corner: constraints $sdc"

# Limits of the clock measures
proc limit_from_env {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
  set value $::env($name)
  if {![string is double -strict $value] || $value <= 0} { fail "$name is not a positive number ($value)" }
  return $value
}
# The clock slew at every corner is a target of release 1.4 only, so with
# FLAT_CLOCK_SLEW_PS empty the slews are reported and not judged.
set slew_limit [limit_from_env FLAT_CLOCK_SLEW_PS none]
set skew_percent [limit_from_env FLAT_PORT_SKEW_PCT 5]

foreach file [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_FRONTEND_NETLIST) \
                $::env(FLAT_FRONTEND_SPEF) $::env(FLAT_BANK_NETLIST) $::env(FLAT_BANK_SPEF)] {
  if {![file isfile $file]} { fail "missing $file" }
}

# Libraries of the corner
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
# The kit ships a later SIMPLE release beside the one that the layout flow reads: take the flow's
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_folder/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "[llength $found] libraries for $group $vt $corner_tag" }
    lappend libraries {*}$found
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  lappend libraries $lib_folder/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# Netlists and parasitics
read_verilog $::env(FLAT_FRONTEND_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rfu_top

read_spef $::env(FLAT_TOP_SPEF)
read_spef -path u_frontend $::env(FLAT_FRONTEND_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints see the partitions as abstracts and name no SRAM, so the
# typical-only SRAM views get here the same 10% that each partition's constraints
# give them (checks too, since the timer scales a hold check by the early factor).
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Annotation
# Unloaded outputs (such as an adder's unused carry) carry no wire and are
# left unannotated, so only drivers of a loaded net count here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count
puts "flat-timing $mode $corner: $unannotated unannotated drivers, [llength $missing] of them loaded,\
  [expr {[info exists partial_count] ? $partial_count : 0}] partially annotated"
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 2]"
}

# Levels: a pin belongs to the partition instance that holds it, else to the top
set levels {top u_frontend u_bank0 u_bank1 u_bank2 u_bank3}
proc level_of {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {$first in $::levels} { return $first }
  return top
}
set measures {}
proc measure {line} {
  lappend ::measures $line
  puts "flat-timing $::mode $::corner: $line"
}

# Clock tree, walked from the clk port across the levels. Buffers, inverters
# and clock gates pass the clock on, and the clock pins of other cells are its
# sinks (registers and SRAMs). Any other pin that it reaches fails the session.
set tree_pins {}
set sink_pins {}
set stray_pins {}
array set walked {}
set loads [get_fanout -from [get_ports clk] -pin_levels 1]
while {[llength $loads] > 0} {
  set next_loads {}
  foreach pin $loads {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[info exists walked($name)]} continue
    set walked($name) 1

    set cell [get_cells -of_objects $pin]
    set clock_outputs {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} { lappend clock_outputs $output }
    }
    set tree_cell [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
                           || [get_property $cell is_clock_gate]}]
    if {!$tree_cell && [get_property $pin is_clock]} {
      lappend sink_pins $pin
    } elseif {$tree_cell && [llength $clock_outputs] > 0} {
      lappend tree_pins $pin {*}$clock_outputs
      foreach output $clock_outputs {
        lappend next_loads {*}[get_fanout -from [get_nets -of_objects $output] -pin_levels 1]
      }
    } else {
      lappend stray_pins $pin
    }
  }
  set loads $next_loads
}
set off_tree 0
foreach pin [all_registers -clock_pins] {
  if {![info exists walked([get_full_name $pin])]} { incr off_tree }
}
puts "flat-timing $mode $corner: clock tree of [llength $tree_pins] buffer, inverter and gate pins and\
  [llength $sink_pins] register and SRAM clock pins, [llength $stray_pins] stray pins,\
  $off_tree register clock pins not on it"
if {[llength $stray_pins] > 0} {
  fail "the clock reaches [llength $stray_pins] pins that are neither tree cells nor clock pins,\
    such as [lmap pin [lrange $stray_pins 0 2] {get_full_name $pin}]"
}

# Clock slew
# The limit is the one that sign-off holds the clock pins to at the typical
# corner (registers, SRAMs and the clock inputs of clock gates), here at this
# session's corner and mode. The buffers' and inverters' pins of the tree are
# reported beside them, without a limit, since the root's input slew comes from
# the driving cell that the constraints give the clock port.
# From release 1.6 the constraints limit the transition on every clock path,
# and FLAT_CLOCK_TREE=1 judges every pin of the tree as well.
set judged_pins $sink_pins
set whole_tree [expr {[info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE) eq "1"}]
foreach pin $tree_pins {
  if {$whole_tree || ([get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] is_clock_gate] \
        && [get_property $pin is_clock])} {
    lappend judged_pins $pin
  }
}
proc slew_of {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e29} {
    fail "no slew at clock pin [get_full_name $pin] ($slew)"
  }
  return $slew
}
foreach level $levels {
  set slew_count($level) 0
  set slew_over($level) 0
}
foreach pin $judged_pins {
  set level [level_of $pin]
  set slew [slew_of $pin]
  incr slew_count($level)
  if {$slew_limit ne "none" && $slew > $slew_limit} { incr slew_over($level) }
  if {![info exists slew_worst($level)] || $slew > [lindex $slew_worst($level) 0]} {
    set slew_worst($level) [list $slew [get_full_name $pin]]
  }
}
foreach pin $tree_pins {
  set level [level_of $pin]
  set slew [slew_of $pin]
  if {![info exists tree_worst($level)] || $slew > [lindex $tree_worst($level) 0]} {
    set tree_worst($level) [list $slew [get_full_name $pin]]
  }
}
set clock_slew 0.0
set slew_verdict PASS
foreach level $levels {
  if {$slew_count($level) == 0} {
    measure "clock slew $level: no clock pins found: FAIL"
    set slew_verdict FAIL
    continue
  }
  lassign $slew_worst($level) slew pin
  set verdict [expr {$slew_over($level) == 0 ? "PASS" : "FAIL"}]
  if {$slew_limit eq "none"} { set verdict "reported" }
  if {$verdict eq "FAIL"} { set slew_verdict FAIL }
  set clock_slew [expr {max($clock_slew, $slew)}]
  set tree_note ""
  if {[info exists tree_worst($level)]} {
    set tree_note [format ", tree buffers up to %.1f ps at %s" {*}$tree_worst($level)]
  }
  set judged [expr {$whole_tree ? "clock tree pins" : "clock pins"}]
  if {$slew_limit eq "none"} {
    set over "[format %d $slew_count($level)] $judged, no limit"
  } else {
    set over [format "%d of %d %s over %s ps" $slew_over($level) $slew_count($level) $judged $slew_limit]
  }
  measure [format "clock slew %s: %.1f ps at %s, %s%s: %s" $level $slew $pin $over $tree_note $verdict]
}

# Port registers: those that launch or capture on a partition port, on either
# side. The timer's own arcs are followed, so ports held by case analysis
# (scan_en) reach nothing, and the walk stops at the first register.
set clocks [all_clocks]
if {[llength $clocks] != 1} { fail "[llength $clocks] clocks in $sdc, where the skew limit needs one" }
set period [get_property [lindex $clocks 0] period]
set skew_limit [expr {$period * $skew_percent / 100.0}]
array set port_register {}
foreach partition [lrange $levels 1 end] {
  foreach port [get_pins -quiet $partition/*] {
    if {[llength [get_property $port clocks]] > 0} continue
    if {[get_property $port direction] eq "input"} {
      set ends [concat [get_fanout -from $port -endpoints_only] [get_fanin -to $port -startpoints_only]]
    } else {
      set ends [concat [get_fanin -to $port -startpoints_only] [get_fanout -from $port -endpoints_only]]
    }
    foreach pin $ends {
      if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set port_register([get_full_name $clock_pin]) $clock_pin
      }
    }
  }
}
set arrival_sum 0.0
foreach name [array names port_register] {
  set arrival [get_property $port_register($name) arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
    fail "no clock arrival at port register $name ($arrival)"
  }
  set port_arrival($name) $arrival
  set arrival_sum [expr {$arrival_sum + $arrival}]
}
foreach level $levels { set skew_count($level) 0 }
if {[array size port_register] > 0} {
  set mean_arrival [expr {$arrival_sum / [array size port_register]}]
  foreach name [array names port_register] {
    set level [level_of $port_register($name)]
    set offset [expr {$port_arrival($name) - $mean_arrival}]
    incr skew_count($level)
    if {![info exists skew_low($level)] || $offset < $skew_low($level)} { set skew_low($level) $offset }
    if {![info exists skew_high($level)] || $offset > $skew_high($level)} { set skew_high($level) $offset }
    if {![info exists skew_worst($level)] || abs($offset) > abs([lindex $skew_worst($level) 0])} {
      set skew_worst($level) [list $offset $name]
    }
  }
}
set port_skew 0.0
set skew_verdict PASS
foreach level $levels {
  if {$skew_count($level) == 0} {
    measure "port register skew $level: no port registers found: FAIL"
    set skew_verdict FAIL
    continue
  }
  lassign $skew_worst($level) offset pin
  set verdict [expr {abs($offset) <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set skew_verdict FAIL }
  set port_skew [expr {max($port_skew, abs($offset))}]
  measure [format "port register skew %s: %+.1f ps at %s, %d registers from %+.1f to %+.1f ps\
    about the mean arrival of %.1f ps, limit %.1f ps: %s" $level $offset $pin $skew_count($level) \
    $skew_low($level) $skew_high($level) $mean_arrival $skew_limit $verdict]
}

# Worst paths
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Ten worst paths of each group for the report
if {[info exists report]} {
  set channel [open $report w]
  puts $channel "Flat timing of rfu_top, mode $mode, corner $corner (ps)"
  puts $channel "SDC $sdc"
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_FRONTEND_NETLIST FLAT_FRONTEND_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF} {
    puts $channel "$name $::env($name)"
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e29} { fail "no constrained path ($value)" }
}
# Release 1.6 holds flat timing to its own hold target as well
set hold_target [expr {[info exists ::env(FLAT_HOLD_TARGET_PS)] && $::env(FLAT_HOLD_TARGET_PS) ne "" ? \
  [limit_from_env FLAT_HOLD_TARGET_PS 0] : 0.0}]
set verdict [expr {$setup >= 0 && $hold >= $hold_target && $slew_verdict eq "PASS" && $skew_verdict eq "PASS" ? "PASS" : "FAIL"}]
set summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps (target %.1f), clock slew %.1f ps (limit %s),\
  port register skew %.1f ps (limit %.1f)" $setup $hold $hold_target $clock_slew $slew_limit $port_skew $skew_limit]
puts "flat-timing $mode $corner: $summary: $verdict"
if {[info exists report]} {
  set channel [open $report a]
  puts $channel ""
  foreach line $measures {
    puts $channel $line
  }
  puts $channel "\n[string totitle $summary]: $verdict"
  close $channel
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
