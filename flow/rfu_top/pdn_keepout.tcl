# Free M6 over the keep-out, west of it and along the banks' pin edges again
# once the grid is built

source [file join [file dirname [info script]] keepout.tcl]
set boxes [list [monitor_keepout] [corridor_mouth] {*}[corridor_edges]]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M6" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
    odb::dbObstruction_destroy $obstruction
  }
}
