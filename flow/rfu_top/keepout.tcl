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
