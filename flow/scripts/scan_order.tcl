# Scan chains ordered along the clock tree, after the tree is built
#
# The chains stitched after global placement follow placement bands, so
# neighbours in a chain often hang on different clock leaves, and hold repair
# then pads their scan inputs. Here every chain of the level's own flops is
# taken apart and stitched again in an order that keeps the flops of one clock
# net together: the nets in a serpentine over the core by their centre, the
# flops of each net by nearest neighbour. The chain count, the ports and the
# balanced lengths stay. Buffers that only served the old order are removed.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_height [expr {int(${::env(SCAN_ORDER_BAND_UM)} * $dbu)}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc scan_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# Follow a net through single-load buffers to the first other load
proc scan_follow {net} {
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $net $loads]
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load] || ![scan_is_buffer [$load getInst]]} {
      return [list $net $loads]
    }
    set net [[[$load getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
      return [list NULL {}]
    }
  }
}

# The scan input that a net reaches, directly or through buffers that repair
# inserted, and the net that feeds it
proc scan_next_si {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set deeper {}
    foreach net $nets {
      foreach load [scan_loads $net] {
        if {[string match *dbBTerm* $load]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
          return [list [$load getInst] $net]
        }
        if {[scan_is_buffer [$load getInst]]} {
          set out [[[$load getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend deeper $out
          }
        }
      }
    }
    set nets $deeper
  }
  return [list "" NULL]
}

# Chains as stitched: head net and flops, and the term that the tail feeds
set chain_bits [scan_bits $block scan_in]
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chain_bits [lsort -integer $::env(SCAN_CHAINS)]
}
set chains {}
set chained {}
foreach bit $chain_bits {
  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$in_net eq "NULL"} {
    error "scan order: scan_in\[$bit\] is not connected"
  }

  # The head is the net that reaches the first SI through the port's buffers
  lassign [scan_follow $in_net] head_net loads
  set flops {}
  set net $head_net
  set seen 0
  while {1} {
    lassign [scan_next_si $net] next net
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[incr seen] > 100000 || $net eq "NULL"} {
      error "scan order: chain $bit cannot be followed past [$next getName]"
    }
  }

  # The tail reaches scan_out through buffers with a single load
  set port [$block findBTerm "scan_out\[$bit\]"]
  set term $port
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]] || [llength [scan_loads $net]] != 1} {
      break
    }
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  set tail_driver [scan_driver $net]
  if {$tail_driver eq "NULL" || [$tail_driver getInst] ne [lindex $flops end]} {
    error "scan order: scan_out\[$bit\] is not fed by the last flop of its chain"
  }
  lappend chains [list $bit $head_net $term $flops]
  foreach flop $flops {
    lappend chained $flop
  }
  puts "scan order: chain $bit held [llength $flops] flops"
}
set flop_count [llength $chained]
if {[llength [lsort -unique $chained]] != $flop_count} {
  error "scan order: a flop sits on two chains"
}

# Flops by clock net
array set net_flops {}
foreach flop $chained {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan order: [$flop getName] has no clock"
  }
  lappend net_flops([$clock_net getName]) $flop
}

# Clock nets in a serpentine of bands over their centres
set groups {}
foreach name [array names net_flops] {
  set sum_x 0
  set sum_y 0
  foreach flop $net_flops($name) {
    lassign [scan_centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $net_flops($name)]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set band [expr {$y / $band_height}]
  lappend groups [list $band [expr {$band % 2 == 0 ? $x : -$x}] $name]
}
set groups [lsort -index 2 $groups]
set groups [lsort -integer -index 1 $groups]
set groups [lsort -integer -index 0 $groups]

# Flops of each net by nearest neighbour, from the end of the previous net
set order {}
set last_x 0
set last_y 0
foreach group $groups {
  set left {}
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $net_flops([lindex $group 2])] {
    lappend left [list $flop {*}[scan_centre $flop]]
  }
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] flop x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] flop last_x last_y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
}

# Old scan connections off
foreach flop $chained {
  [$flop findITerm SI] disconnect
}
foreach chain $chains {
  [lindex $chain 2] disconnect
}

# New chains, of the old lengths in the old bit order
set start 0
set leaf_pairs 0
set pairs 0
foreach chain $chains {
  lassign $chain bit head_net tail_term old_flops
  set length [llength $old_flops]
  set flops [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  [[lindex $flops 0] findITerm SI] connect $head_net
  for {set i 1} {$i < $length} {incr i} {
    set previous [lindex $flops [expr {$i - 1}]]
    set shift_net [[$previous findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_shift_[$previous getName]"]
      [$previous findITerm QN] connect $shift_net
    }
    [[lindex $flops $i] findITerm SI] connect $shift_net
    incr pairs
    if {[[[$previous findITerm CLK] getNet] getName] eq [[[[lindex $flops $i] findITerm CLK] getNet] getName]} {
      incr leaf_pairs
    }
  }
  set tail [lindex $flops end]
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_shift_[$tail getName]"]
    [$tail findITerm QN] connect $tail_net
  }
  $tail_term connect $tail_net
  puts "scan order: chain $bit holds $length flops, from [[lindex $flops 0] getName] to [$tail getName]"
}
puts "scan order: $leaf_pairs of $pairs neighbours on one clock net"

# Buffers left without a load, and nets left without a driver or load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [scan_loads $out]] > 0} {
      continue
    }
    if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set again 1
  }
}
puts "scan order: $removed buffers of the old order removed"
