# Box of the monitor keep-out in database units, from the die and the settings

proc monitor_keepout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {$::env(MONITOR_KEEPOUT_SIZE) * $dbu / 2.0}]
  set cx [expr {[$die xMin] + $::env(MONITOR_KEEPOUT_X) * [$die dx]}]
  set cy [expr {[$die yMin] + [$die dy] / 2.0}]
  return [list [expr {round($cx - $half)}] [expr {round($cy - $half)}] \
    [expr {round($cx + $half)}] [expr {round($cy + $half)}]]
}

# Rowless corridor between the front end's east edge and the keep-out
proc corridor_mouth {} {
  set block [ord::get_db_block]
  lassign [monitor_keepout] x0 y0 x1 y1
  set frontend [[$block findInst u_frontend] getBBox]
  set south [[$block findInst u_bank2] getBBox]
  set north [[$block findInst u_bank0] getBBox]
  return [list [$frontend xMax] [$south yMax] $x0 [$north yMin]]
}

# Bands along the corridor's north and south edges, where the banks' request
# and response pins are reached from the corridor
proc corridor_edges {} {
  set block [ord::get_db_block]
  set band [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set frontend [[$block findInst u_frontend] getBBox]
  set south [[$block findInst u_bank2] getBBox]
  set north [[$block findInst u_bank0] getBBox]
  set east [[$block getDieArea] xMax]
  return [list [list [$frontend xMax] [$south yMax] $east [expr {[$south yMax] + $band}]] \
    [list [$frontend xMax] [expr {[$north yMin] - $band}] $east [$north yMin]]]
}
