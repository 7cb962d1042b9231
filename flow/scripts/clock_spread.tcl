# Clock arrival at the bank's sinks by branch, depth and place, and hold between early and late sinks

# One corner a session (CLOCK_CORNER=SS or FF), since a pin's arrival is the
# latest over every corner that is loaded.
set corner $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries of the corner
# The SRAM views are typical only and serve both corners.
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {family date} $families {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
set macros {fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $results/6_final.def

# Constraints and parasitics
# The final SDC names the slow library in set_driving_cell, which the fast
# corner lacks, so the library is dropped and the cell is found in the
# corner that is loaded.
set channel [open $results/6_final.sdc]
set constraints [read $channel]
close $channel
regsub -all -- {-library \S+ } $constraints {} constraints
set sdc_file [file tempfile sdc_path]
puts $sdc_file $constraints
close $sdc_file
read_sdc $sdc_path
file delete $sdc_path
read_spef $results/6_final.spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Walk of the tree
# Each sink is kept as {pin kind branch depth x y}. Depth counts the buffers
# and inverters from the clk pin. A clock gate is not counted.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sinks {}
set tree_cells {}
set gates {}

proc walk {net depth branch chain} {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst liberty_cell]
    set master [get_property $inst ref_name]
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend ::tree_cells [list [get_full_name $inst] $master]
      walk [get_nets -of_objects $output] [expr {$depth + 1}] $branch [concat $chain [get_full_name $inst]]
    } elseif {[string match ICG* $master]} {
      lappend ::gates [list [get_full_name $inst] $depth]
      walk [get_nets -of_objects [lindex $output 0]] $depth [get_full_name $inst] [concat $chain [get_full_name $inst]]
    } else {
      set location [[sta::sta_to_db_inst $inst] getLocation]
      set x [expr {[lindex $location 0] / double($::dbu)}]
      set y [expr {[lindex $location 1] / double($::dbu)}]
      set kind [expr {[lsearch -exact $::macros $master] >= 0 ? "sram" : "register"}]
      lappend ::sinks [list $pin $kind $branch $depth $x $y]
      dict set ::chains [get_full_name $pin] $chain
    }
  }
}

set chains [dict create]
walk [get_nets clk] 0 none {}
puts "clock tree: [llength $sinks] sinks, [llength $tree_cells] buffers and inverters, [llength $gates] clock gates"

# Cells on the clock nets
# The tree builder names its buffers clkbuf_*. Repair names its cells
# otherwise (hold*, rebuffer*, split*), so any other name on a clock net is a
# cell that a later step put there.
set masters [dict create]
set foreign 0
foreach tree_cell $tree_cells {
  lassign $tree_cell name master
  dict incr masters $master
  if {![string match clkbuf_* $name]} {
    puts "clock net cell not from the tree builder: $name ($master)"
    incr foreign
  }
}
dict for {master count} $masters {
  puts [format "clock buffer %-22s %4d" $master $count]
}
puts "clock cells from other steps: $foreign"

# Hold with the constraints as timed
# One path per endpoint, between sinks of the tree. A path lists its pins
# from the endpoint back to the clk pin, so the first clock sink on the list
# is the launching one.
set clock_pin_group [dict create]
set sink_group [dict create]
foreach sink $sinks {
  lassign $sink pin kind branch
  if {$kind eq "sram"} {
    set group "SRAM [get_property $pin lib_pin_name]"
  } elseif {$branch eq "none"} {
    set group "tree"
  } else {
    regsub -all {\[[0-9]+\]} $branch {[]} group
  }
  dict set clock_pin_group [get_full_name $pin] $group
  dict set sink_group [get_full_name [get_cells -of_objects $pin]] [lindex [split $group] 0]
}

# Path ends go stale at the next timing query, so they are copied first.
# The SRAM read paths are taken again on their own, because the worst path
# into their endpoints often starts elsewhere.
set sram_clock_pins {}
foreach sink $sinks {
  if {[lindex $sink 1] eq "sram"} {
    lappend sram_clock_pins [lindex $sink 0]
  }
}
set hold_paths [dict create]
foreach from [list {} [list -from $sram_clock_pins]] {
  foreach path_end [find_timing_paths -path_delay min {*}$from -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
    set end_pin [get_full_name [$path_end pin]]
    set launch_pin ""
    foreach pin [[$path_end path] pins] {
      if {[dict exists $clock_pin_group [get_full_name $pin]]} {
        set launch_pin [get_full_name $pin]
        break
      }
    }
    dict set hold_paths "$launch_pin $end_pin" [list $launch_pin $end_pin [expr {[$path_end slack] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}]]
  }
}

set pairs [dict create]
set worst_pair_path [dict create]
set slack_bands [dict create]
foreach hold_path [dict values $hold_paths] {
  lassign $hold_path launch_pin end_pin slack capture
  if {$launch_pin eq "" || [string first / $end_pin] < 0} {
    continue
  }
  set end_cell_name [get_full_name [get_cells -of_objects [sta::find_pin $end_pin]]]
  if {![dict exists $sink_group $end_cell_name]} {
    continue
  }
  set key "[dict get $clock_pin_group $launch_pin] -> [dict get $sink_group $end_cell_name]"
  set launch [get_property [sta::find_pin $launch_pin] arrival_min_rise]
  set skew [expr {$capture - $launch}]
  foreach band {0 10 18 50 100 1e9} {
    if {$slack < $band} {
      dict incr slack_bands $band
      break
    }
  }
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 1e9 -1e9]
  }
  lassign [dict get $pairs $key] count worst_slack most_skew
  dict set pairs $key [list [incr count] [expr {min($worst_slack, $slack)}] [expr {max($most_skew, $skew)}]]
  if {$slack <= $worst_slack} {
    dict set worst_pair_path $key [list $launch_pin $end_pin $launch $capture $slack]
  }
}

puts "\nhold between sinks of the tree, $corner, one path per endpoint"
puts [format "%-70s %6s %9s %9s" "launch -> capture" paths "worst ps" "skew ps"]
foreach key [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $key] count worst_slack most_skew
  puts [format "%-70s %6d %9.1f %9.1f" $key $count $worst_slack $most_skew]
}
puts "\nworst path of each pair (launch arrival, capture arrival, slack)"
foreach key [lsort [dict keys $worst_pair_path]] {
  lassign [dict get $worst_pair_path $key] start end_pin launch capture slack
  puts [format "%-50s %s -> %s  %.1f %.1f %.1f" $key $start $end_pin $launch $capture $slack]
}
puts "\nhold slack of register and SRAM endpoints (ps): count below each bound"
foreach band {0 10 18 50 100 1e9} {
  puts [format "  below %-5s %5d" $band [expr {[dict exists $slack_bands $band] ? [dict get $slack_bands $band] : 0}]]
}

# Worst paths from the earliest sinks to the latest
report_checks -path_delay min -from $sram_clock_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -from $sram_clock_pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from $sram_clock_pins -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -to [get_cells -of_objects $sram_clock_pins] -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -to [get_cells -of_objects $sram_clock_pins] -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Hold buffers
# Repair names its hold buffers hold*. Each is followed forward to the pins
# that it feeds, through any further hold buffers.
proc fed_pins {inst} {
  set found {}
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[string match hold* [get_full_name $load_cell]]} {
      lappend found {*}[fed_pins $load_cell]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc source_kind {inst} {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
  if {$driver eq ""} {
    return port
  }
  set driver_cell [get_cells -of_objects $driver]
  if {[string match hold* [get_full_name $driver_cell]]} {
    return [source_kind $driver_cell]
  }
  set driver_name [get_full_name $driver_cell]
  if {[dict exists $::sink_group $driver_name]} {
    return [expr {[dict get $::sink_group $driver_name] eq "SRAM" ? "SRAM" : "register"}]
  }
  return logic
}

set hold_buffers [get_cells -quiet hold*]
set hold_kinds [dict create]
set hold_places [dict create]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set third_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / 3.0}]
set third_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / 3.0}]
set columns {west middle east}
set rows {south centre north}
foreach buffer $hold_buffers {
  set target other
  foreach load [fed_pins $buffer] {
    if {[string first / [get_full_name $load]] < 0} {
      set target port
      break
    }
    set load_name [get_full_name [get_cells -of_objects $load]]
    if {![dict exists $sink_group $load_name]} {
      set target logic
    } elseif {[dict get $sink_group $load_name] eq "SRAM"} {
      set target "SRAM [get_property $load lib_pin_name]"
    } else {
      set target "register [get_property $load lib_pin_name]"
    }
    break
  }
  dict incr hold_kinds "[source_kind $buffer] -> $target"
  set location [[sta::sta_to_db_inst $buffer] getLocation]
  set column [lindex $columns [expr {min(2, int(([lindex $location 0] / double($dbu) - $core_x0) / $third_x))}]]
  set row [lindex $rows [expr {min(2, int(([lindex $location 1] / double($dbu) - $core_y0) / $third_y))}]]
  dict incr hold_places "$row $column"
}
puts "\nhold buffers: [llength $hold_buffers]"
dict for {kind count} $hold_kinds {
  puts [format "  %-40s %4d" $kind $count]
}
dict for {place count} $hold_places {
  puts [format "  %-40s %4d" $place $count]
}

# Arrivals after the clk pin
# Taken without the OCV derate, as in the partition's timing views. Early is
# the fastest edge over the arrival's paths, late the slowest.
unset_timing_derate
# The driving cell's delay is not in the port pin's arrival, so the input of
# the first tree buffer, a few microns of wire from the pin, is the reference.
set first_load [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
set port_early [get_property $first_load arrival_min_rise]
set port_late [get_property $first_load arrival_max_rise]

set measured {}
foreach sink $sinks {
  lassign $sink pin kind branch depth x y
  set early [expr {[get_property $pin arrival_min_rise] - $port_early}]
  set late [expr {[get_property $pin arrival_max_rise] - $port_late}]
  lappend measured [list {*}$sink $early $late]
}

proc summary {label members} {
  set early_values {}
  set late_values {}
  set depths {}
  foreach member $members {
    lappend depths [lindex $member 3]
    lappend early_values [lindex $member 6]
    lappend late_values [lindex $member 7]
  }
  set depths [lsort -integer -unique $depths]
  set early_sorted [lsort -real $early_values]
  set late_sorted [lsort -real $late_values]
  puts [format "%-42s %5d  depth %-5s early %6.1f to %6.1f  late %6.1f to %6.1f" $label [llength $members] \
    [join $depths ,] [lindex $early_sorted 0] [lindex $early_sorted end] [lindex $late_sorted 0] [lindex $late_sorted end]]
}

proc grouped {measured key_script} {
  set groups [dict create]
  foreach member $measured {
    dict lappend groups [apply [list {member} $key_script] $member] $member
  }
  foreach key [lsort [dict keys $groups]] {
    summary $key [dict get $groups $key]
  }
}

puts [format "\narrival after the clk pin, %s, ps (clk pin early %.1f, late %.1f)" $corner $port_early $port_late]
summary "all sinks" $measured
puts "\nby branch"
grouped $measured {
  lassign $member pin kind branch
  if {$kind eq "sram"} {
    return "SRAM [get_property $pin lib_pin_name]"
  }
  if {$branch eq "none"} {
    return "registers on the tree"
  }
  regsub -all {\[[0-9]+\]} $branch {[]} family
  return "registers behind $family"
}
puts "\nby depth"
grouped $measured {
  return "[lindex $member 1] at depth [lindex $member 3]"
}
puts "\nby place (ninths of the core)"
grouped $measured [string map [list @x0 $core_x0 @y0 $core_y0 @dx $third_x @dy $third_y] {
  set column [lindex {west middle east} [expr {min(2, int(([lindex $member 4] - @x0) / @dx))}]]
  set row [lindex {south centre north} [expr {min(2, int(([lindex $member 5] - @y0) / @dy))}]]
  return "[lindex $member 1] $row $column"
}]

# Gates and the path to the earliest and latest sinks
puts "\nclock gates by depth"
set gate_depths [dict create]
foreach gate $gates {
  regsub -all {\[[0-9]+\]} [lindex $gate 0] {[]} family
  dict lappend gate_depths "$family at depth [lindex $gate 1]" [lindex $gate 0]
}
dict for {key members} $gate_depths {
  puts [format "  %-50s %3d" $key [llength $members]]
}
set by_early [lsort -real -index 6 $measured]
set by_late [lsort -real -index 7 $measured]
foreach {label member} [list earliest [lindex $by_early 0] latest [lindex $by_late end]] {
  set name [get_full_name [lindex $member 0]]
  puts "\n$label sink: $name early [format %.1f [lindex $member 6]] late [format %.1f [lindex $member 7]]"
  puts "  through [join [dict get $chains $name] { }]"
}
