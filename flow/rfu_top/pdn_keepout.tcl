# Free M6 over the keep-out again once the grid is built

source [file join [file dirname [info script]] keepout.tcl]
set keepout [monitor_keepout]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M6" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == $keepout} {
    odb::dbObstruction_destroy $obstruction
  }
}
