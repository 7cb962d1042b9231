# Top pins: descriptor west, result east at the corridor, clock and test south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_span {inst pattern axis} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$axis == "y"} {
      set a [$box yMin]
      set b [$box yMax]
    } else {
      set a [$box xMin]
      set b [$box xMax]
    }
    if {$low == {} || $a < $low} { set low $a }
    if {$high == {} || $b > $high} { set high $b }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# Descriptor over the span of the front end's own descriptor pins
lassign [pin_span [$block findInst u_frontend] desc_* y] low high
set_io_pin_constraint -pin_names {desc_valid desc_data*} -region [format "left:%.3f-%.3f" $low $high]

# Result along the corridor, clear of its edges by one micron
set corridor_ly [expr {double([[[$block findInst u_bank2] getBBox] yMax]) / $dbu + 1.0}]
set corridor_uy [expr {double([[[$block findInst u_bank0] getBBox] yMin]) / $dbu - 1.0}]
set_io_pin_constraint -pin_names {result_valid result_data*} \
  -region [format "right:%.3f-%.3f" $corridor_ly $corridor_uy]

# Clock, reset and scan in the channel between the south banks
set channel_lx [expr {double([[[$block findInst u_bank2] getBBox] xMax]) / $dbu + 0.5}]
set channel_ux [expr {double([[[$block findInst u_bank3] getBBox] xMin]) / $dbu - 0.5}]
set_io_pin_constraint -pin_names {clk rst_n scan_en scan_in* scan_out*} \
  -region [format "bottom:%.3f-%.3f" $channel_lx $channel_ux]
