# Pin placement, after the power grid so that pins keep off its straps
#
# Each group of ports is spread evenly, in the order given, over a span of one
# die edge, on tracks of one layer that no supply strap of that layer comes
# near.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]
set ::pin_depth 0.5

# Ports matching each pattern, in bit order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} {
        continue
      }
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        lappend matched [list $base $bit $name]
      } else {
        lappend matched [list $name -1 $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Free track positions (um) of a layer across an edge span, clear of supply wires
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  foreach position $positions {
    set micron [expr {$position / double($dbu)}]
    if {$micron < $low || $micron > $high} {
      continue
    }
    set clear 1
    foreach range $blocked {
      if {$position > [lindex $range 0] && $position < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $micron
    }
  }
  return $free
}

# Spread ports over an edge span (um along the edge) of one layer
proc spread_pins {edge layer_name low high names} {
  set tracks [free_tracks $layer_name $low $high]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "pins: $count ports on $edge $layer_name from $low to $high um, only [llength $tracks] free tracks"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set thickness [expr {[$layer getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set step [expr {$count > 1 ? ([llength $tracks] - 1) / double($count - 1) : 0}]
  set start [expr {$count > 1 ? 0 : [llength $tracks] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set along [lindex $tracks [expr {$start + int(round($i * $step))}]]
    switch $edge {
      west   { set location [list [expr {$::pin_depth / 2}] $along]; set size [list $::pin_depth $thickness] }
      east   { set location [list [expr {$::die_width - $::pin_depth / 2}] $along]; set size [list $::pin_depth $thickness] }
      south  { set location [list $along [expr {$::pin_depth / 2}]]; set size [list $thickness $::pin_depth] }
      north  { set location [list $along [expr {$::die_height - $::pin_depth / 2}]]; set size [list $thickness $::pin_depth] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size
  }
  puts "pins: $count on the $edge edge, $layer_name, from $low to $high um"
}

switch $::env(DESIGN_NAME) {
  rfu_bank {
    # All ports face the corridor (south in R0). Requests come in at the west
    # half and responses leave at the east half, the side of the result port.
    set requests [ports_of {req_valid req_op* req_slot* req_index* req_data*}]
    set controls [ports_of {clk rst_n scan_en scan_in* scan_out*}]
    set responses [ports_of {rsp_valid rsp_slot* rsp_status* rsp_data*}]
    set margin 4.0
    set middle [expr {$::die_width * 0.62}]
    spread_pins south M5 $margin [expr {$middle - 3.0}] $requests
    spread_pins south M5 [expr {$middle - 2.0}] [expr {$middle + 2.0}] $controls
    spread_pins south M5 [expr {$middle + 3.0}] [expr {$::die_width - $margin}] $responses
  }

  rfu_frontend {
    # Descriptor along the whole west edge on M6, over the list memories.
    # Slots, metadata and the controls on the east edge, centred on the
    # die's horizontal centre line, where the top's corridor is.
    set descriptor [ports_of {desc_valid desc_data*}]
    set outputs [ports_of {slot_valid* slot_bank* slot_op* slot_index* slot_data* meta_*}]
    set controls [ports_of {clk rst_n scan_en scan_in* scan_out*}]
    set centre [expr {$::die_height / 2.0}]
    set corridor_half 22.0
    spread_pins west M6 2.0 [expr {$::die_height - 2.0}] $descriptor
    spread_pins east M6 [expr {$centre - $corridor_half}] [expr {$centre + $corridor_half - 3.0}] $outputs
    spread_pins east M6 [expr {$centre + $corridor_half - 2.5}] [expr {$centre + $corridor_half}] $controls
  }

  default {
    error "no pin placement for $::env(DESIGN_NAME)"
  }
}

# Every signal port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] was not placed"
  }
}
