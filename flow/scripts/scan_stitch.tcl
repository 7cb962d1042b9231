# Scan stitch by location, after global placement
#
# The scan flops are ordered along a serpentine of horizontal bands over the
# core and cut into as many chains of equal length as the level has scan_in
# bits. Chain i runs from scan_in[i] to scan_out[i]. The RTL ties scan_out
# low, so the tie behind each scan_out (through its port buffers) is replaced
# by the last flop of the chain.
#
# At the top, scan_in and scan_out also carry the partitions' chains, which
# the RTL connects. SCAN_CHAINS then lists the bits that the level's own
# flops take, and the other bits are left as they are.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_height [expr {int(4.32 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# Scan flops in serpentine order
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend flops [list $band $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chain_bits [bus_bits $block scan_in]
if {[llength $chain_bits] == 0 || $chain_bits ne [bus_bits $block scan_out]} {
  error "scan stitch: scan_in and scan_out must be buses of the same width"
}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  foreach bit $::env(SCAN_CHAINS) {
    if {$bit ni $chain_bits} {
      error "scan stitch: SCAN_CHAINS names bit $bit, which scan_in lacks"
    }
  }
  set chain_bits [lsort -integer $::env(SCAN_CHAINS)]
}
set chain_count [llength $chain_bits]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

set chain_index 0
foreach bit $chain_bits {
  set first [expr {($chain_index * $flop_count) / $chain_count}]
  set last [expr {(($chain_index + 1) * $flop_count) / $chain_count - 1}]
  incr chain_index
  set chain {}
  foreach entry [lrange $flops $first $last] {
    lappend chain [lindex $entry 2]
  }

  # Chain input: a port buffer beside the pin, then the first SI
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_term connect $in_net
  }
  set sinks [net_sinks $in_net]
  if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
    set head_net [[output_iterm [[lindex $sinks 0] getInst]] getNet]
  } elseif {[llength $sinks] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
    set head_net [odb::dbNet_create $block "scan_in_buffered_$bit"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $head_net
    set pin_box [[lindex [$in_term getBPins] 0] getBBox]
    set first_box [[lindex $chain 0] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$first_box xMin]) / 2}] [expr {([$pin_box yMin] + [$first_box yMin]) / 2}]
    $buffer setPlacementStatus PLACED
  } else {
    error "scan stitch: scan_in\[$bit\] already drives logic"
  }
  [[lindex $chain 0] findITerm SI] connect $head_net

  # Flop to flop
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [lindex $chain [expr {$i - 1}]]
    set shift_net [[$previous findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_shift_[$previous getName]"]
      [$previous findITerm QN] connect $shift_net
    }
    [[lindex $chain $i] findITerm SI] connect $shift_net
  }

  # Chain output: walk back from the port through its buffers to the tie
  set tail [lindex $chain end]
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_shift_[$tail getName]"]
    [$tail findITerm QN] connect $tail_net
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  set term $port
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [net_sinks $net]] != 1} {
      break
    }
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_tie [$driver getInst]]} {
      error "scan stitch: scan_out\[$bit\] is driven by [[$driver getInst] getName], not a tie"
    }
  }
  $term disconnect
  if {$term eq $port} {
    # The placer drops the port buffers of a tied output, and the tail flop
    # also drives logic, so the pin gets a buffer of its own.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$bit"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set tail_box [$tail getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$tail_box xMin]) / 2}] [expr {([$pin_box yMin] + [$tail_box yMin]) / 2}]
    $buffer setPlacementStatus PLACED
  } else {
    $term connect $tail_net
  }

  # A tie that now drives nothing goes
  if {$net ne "NULL" && [llength [net_sinks $net]] == 0} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
  puts "scan stitch: chain $bit holds [llength $chain] flops, from [[lindex $chain 0] getName] to [$tail getName]"
}

# The new scan_in buffers need their supplies
global_connect
