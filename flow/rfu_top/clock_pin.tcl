# Row at the clock pin, in the channel between the south banks

# The row lies on the core's lowest row, against the east bank with a small
# gap, and holds a tap cell at each end with the clock pin's buffer between
# them. The pins of the channel keep 0.5 um from the banks (pins.tcl), so the
# supply straps over the row stand in that margin.
proc clock_pin_row {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set buffer [$db findMaster $::env(CLOCK_PIN_BUFFER)]
  if {$tap == "NULL" || $buffer == "NULL"} {
    utl::error FLW 731 "No master for the tap cell or the clock pin buffer."
  }
  set east [[$block findInst u_bank3] getBBox]
  set core [$block getCoreArea]

  # Site and orientation of the core's lowest row, from the port buffer
  # strip, whose rows stand at every height
  set lowest ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [$core yMin] && [[$row getBBox] xMin] == [$core xMin]} {
      set lowest $row
    }
  }
  if {$lowest == ""} {
    utl::error FLW 732 "No row starts at the core's lower left corner."
  }
  set site [$lowest getSite]
  set site_width [$site getWidth]

  set gap [expr {round(0.05 * $dbu)}]
  set tap_sites [expr {[$tap getWidth] / $site_width}]
  set buffer_sites [expr {[$buffer getWidth] / $site_width}]
  set sites [expr {2 * $tap_sites + $buffer_sites}]
  set last [expr {int(floor(double([$east xMin] - $gap - [$core xMin]) / $site_width))}]
  set x [expr {[$core xMin] + ($last - $sites) * $site_width}]
  return [dict create site $site orient [$lowest getOrient] x $x y [$core yMin] sites $sites \
    site_width $site_width tap $tap tap_sites $tap_sites buffer $buffer buffer_sites $buffer_sites \
    height [$site getHeight] east [$east xMin]]
}

# Sites of the clock pin buffer in the row
proc clock_pin_buffer_box {} {
  set row [clock_pin_row]
  set x [expr {[dict get $row x] + [dict get $row tap_sites] * [dict get $row site_width]}]
  return [list $x [dict get $row y] \
    [expr {$x + [dict get $row buffer_sites] * [dict get $row site_width]}] \
    [expr {[dict get $row y] + [dict get $row height]}]]
}
