# Clock offset of the top's registers, then the shared repair after the tree

# The tree builder balances the top's registers against the partitions' clock
# pins plus the insertion that their views give. The front end's descriptor
# registers still clock later than the mean of ours, and its desc_* pins need
# more hold than a port with 0 ps of minimum delay gives. Those nets join the
# west pins to the front end a micron away, with no row to hold a buffer, so
# we delay the top's own branch of the tree instead. Paths between our
# registers keep their timing, and hold on the corridor's side of the
# partitions is repaired below.

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock nets from a pin up to the port, nearest first
proc clock_nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  return $nets
}

# Nets of the tree that lead to a partition's clock pin
set partition_pins {}
set partition_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    foreach net [clock_nets_above $iterm] {
      if {$net ni $partition_nets} {
        lappend partition_nets $net
      }
    }
  }
}

# Every load on those nets that leads to registers alone, grouped by net
set branches {}
foreach net $partition_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set output NULL
    foreach candidate [[$iterm getInst] getITerms] {
      if {[$candidate isOutputSignal]} {
        set output [$candidate getNet]
      }
    }
    if {$output eq "NULL" || $output ni $partition_nets} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > 0} {
    lappend branches $pins
  }
}
if {[llength $branches] == 0} {
  error "top clock offset: no branch of the tree leads to the top's registers alone"
}

# Delay cells in front of each such branch, placed at its first load
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach branch $branches {
  lassign [[[lindex $branch 0] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pins [lmap iterm $branch {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  foreach cell $::env(TOP_CLOCK_OFFSET_CELLS) {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clock_offset_$index -net_name clock_offset_$index]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
    incr index
  }
}
utl::info FLW 731 "Top registers' clock delayed by $::env(TOP_CLOCK_OFFSET_CELLS) on [llength $branches] branches."

source $::env(FLOW_SCRIPTS)/cts_repair.tcl
