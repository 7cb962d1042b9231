# Clock transition repair after the tree
#
# The constraints limit the transition on clock paths to 60 ps, and the tree
# builder does not hold its nets to that, mostly on long first-level nets.
# Every net of the tree whose worst load reads over the target here (below
# the limit, for the routed wires) gets a stronger driver: a small buffer or
# inverter takes the next size of its family, a large one gets a repeater
# halfway to the loads that read over, since its net is long rather than
# loaded, and a clock gate gets a buffer beside it for all its loads. A clock
# port's net is only reported. At the top a buffer in the row at the pin
# takes it before this step (flow/rfu_top/cts_clock_pin.tcl). The rounds
# repeat, since a larger cell loads the net before it.

set target [expr {double($::env(CLOCK_SLEW_TARGET_PS))}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set split_buffer_cell BUFx12f_ASAP7_75t_R
# Drivers this large are made larger only for many loads: with few, their
# nets are long, not loaded
set large_sizes {BUFx12f BUFx16f BUFx24}
set skipped {}

proc clock_slew_of {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e29} {
    error "clock slew repair: no slew at [get_full_name $pin]"
  }
  return $slew
}

# Drivers of the tree: the clock port and every buffer, inverter and gate
# output that carries the clock, each with its loads
proc clock_drivers {} {
  set drivers {}
  set port [get_ports clk]
  set loads [get_fanout -from $port -pin_levels 1]
  set pending [list [list $port $loads]]
  array set walked {}
  while {[llength $pending] > 0} {
    set next {}
    foreach entry $pending {
      lassign $entry driver loads
      lappend drivers $entry
      foreach pin $loads {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        if {[info exists walked($name)]} continue
        set walked($name) 1
        set cell [get_cells -of_objects $pin]
        if {!([get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate])} {
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[llength [get_property $output clocks]] > 0} {
            set net [get_nets -quiet -of_objects $output]
            if {$net ne ""} {
              lappend next [list $output [get_fanout -from $net -pin_levels 1]]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $drivers
}

proc clock_next_size {master sizes} {
  if {![regexp {^(BUFx[0-9]+f?|INVx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} {
    return ""
  }
  set family $sizes
  if {[string match INV* $size]} {
    set family [lmap buffer $sizes {string map {BUF INV} $buffer}]
  }
  set index [lsearch -exact $family $size]
  for {set index [expr {$index + 1}]} {$index >= 1 && $index < [llength $family]} {incr index} {
    set candidate [[ord::get_db] findMaster [lindex $family $index]$suffix]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

set inserted 0
set resized 0
set rounds 6
if {[info exists ::env(CLOCK_SLEW_ROUNDS)]} {
  set rounds $::env(CLOCK_SLEW_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set over {}
  foreach entry [clock_drivers] {
    lassign $entry driver loads
    set worst 0.0
    set pins {}
    foreach pin $loads {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      lappend pins $pin
      set worst [expr {max($worst, [clock_slew_of $pin])}]
    }
    if {$worst > $target} {
      lappend over [list $driver $pins $worst]
    }
  }
  set kept {}
  foreach entry $over {
    if {[get_full_name [lindex $entry 0]] ni $skipped} {
      lappend kept $entry
    }
  }
  set over $kept
  puts [format "clock slew repair: round %d, %d nets over %.0f ps" $round [llength $over] $target]
  if {[llength $over] == 0 || [info exists ::env(CLOCK_SLEW_REPORT)]} {
    foreach entry [lsort -real -decreasing -index 2 $over] {
      puts [format "clock slew repair: %.1f ps at the loads of %s" [lindex $entry 2] [get_full_name [lindex $entry 0]]]
    }
    break
  }
  foreach entry $over {
    lassign $entry driver pins worst
    set name [get_full_name $driver]
    if {[get_property $driver is_port]} {
      set inst ""
    } else {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    # A net that the repair's own buffer drives is not mended again: a
    # second repeater on the same loads only chains delay into one branch
    if {$inst ne "" && [string match clock_slew_buf* [$inst getName]]} {
      puts [format "clock slew repair: %s %.1f ps, a repeater already, left" $name $worst]
      lappend skipped $name
      continue
    }

    set larger ""
    if {$inst ne ""} {
      set larger [clock_next_size [[$inst getMaster] getName] $buffer_sizes]
    }
    # A large driver with many loads is loaded rather than long, and grows
    # too: a repeater would delay only part of its branch
    set many [expr {[llength $pins] >= 8}]
    if {$larger ne "" && ($many || [lsearch -exact $large_sizes [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]] < 0)} {
      puts [format "clock slew repair: %s %.1f ps, %s to %s" $name $worst [[$inst getMaster] getName] [$larger getName]]
      $inst swapMaster $larger
      incr resized
      continue
    }

    # A port has no cell to size or to stand beside: its net is left to
    # the routing layers and judged at the end.
    if {$inst eq ""} {
      puts [format "clock slew repair: %s %.1f ps at its loads, left to routing" $name $worst]
      lappend skipped $name
      continue
    }

    # A large driver or a gate whose wire is long: a repeater halfway between
    # it and the centre of the loads over the target takes those loads
    set all_pins $pins
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      if {[clock_slew_of $pin] <= $target} continue
      lappend far $pin
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set box [$inst getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set location [list [expr {($driver_x + $sum_x / [llength $far]) / 2.0}] [expr {($driver_y + $sum_y / [llength $far]) / 2.0}]]
    set pins $far

    # A gate is too weak for any wire: the buffer stands beside it and takes
    # all its loads
    if {[get_property [get_cells -of_objects $driver] is_clock_gate]} {
      set location [list $driver_x $driver_y]
      set pins $all_pins
    }
    # Four or more far loads are split along their wider spread, and each
    # half gets a repeater at its own centre
    set groups [list [list $location $pins]]
    if {[llength $pins] >= 4 && ![get_property [get_cells -of_objects $driver] is_clock_gate]} {
      set placed {}
      foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
      set xs [lsort -real [lmap entry $placed {lindex $entry 1}]]
      set ys [lsort -real [lmap entry $placed {lindex $entry 2}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set placed [lsort -real -index $axis $placed]
      set half [expr {[llength $placed] / 2}]
      set groups {}
      foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
        set part_x 0.0
        set part_y 0.0
        foreach entry $part {
          set part_x [expr {$part_x + [lindex $entry 1]}]
          set part_y [expr {$part_y + [lindex $entry 2]}]
        }
        lappend groups [list [list [expr {$part_x / [llength $part]}] [expr {$part_y / [llength $part]}]] \
          [lmap entry $part {lindex $entry 0}]]
      }
    }
    foreach group $groups {
      lassign $group location pins
      set net [get_nets -of_objects $driver]
      puts [format "clock slew repair: %s %.1f ps, a repeater for %d loads" $name $worst [llength $pins]]
      if {[llength $pins] > 1} {
        insert_buffer -buffer_cell $split_buffer_cell -net $net -load_pins $pins -location $location \
          -buffer_name clock_slew_buf_$inserted -net_name clock_slew_net_$inserted
      } else {
        insert_buffer -buffer_cell $split_buffer_cell -load_pins $pins -location $location \
          -buffer_name clock_slew_buf_$inserted -net_name clock_slew_net_$inserted
      }
      # The new buffer drives the loads now; its name carries a number that
      # the command adds
      set load_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set buffer ""
      foreach iterm [$load_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match clock_slew_buf_* [$buffer getName]]} {
        error "clock slew repair: the buffer for $name was not inserted"
      }
      $load_net setSigType CLOCK
      incr inserted
    }
  }
}
if {[llength $over] > 0} {
  puts "clock slew repair: [llength $over] nets still over $target ps after the last round"
}
puts "clock slew repair: $resized drivers resized, $inserted buffers inserted"
