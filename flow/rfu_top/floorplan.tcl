# Partitions, monitor keep-out and corridor rows of the top level

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 701 "Partition $name is missing from the netlist."
  }
  return $inst
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

set frontend [partition u_frontend]
set banks {}
foreach index {0 1 2 3} {
  lappend banks [partition u_bank$index]
}
set frontend_height [microns [[$frontend getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# Monitor keep-out
source [file join [file dirname [info script]] keepout.tcl]
lassign [monitor_keepout] x0 y0 x1 y1
set keepout_lx [microns $x0]
set keepout_ly [microns $y0]
set keepout_ux [microns $x1]
set keepout_uy [microns $y1]

# Front end, full height, east of the strip of descriptor port buffers
set strip_ux [expr {$core_lx + $::env(PORT_BUFFER_STRIP)}]
if {$frontend_height > $core_uy - $core_ly} {
  utl::error FLW 702 "The front end ($frontend_height um) is taller than the core."
}
set frontend_y [expr {($core_ly + $core_uy - $frontend_height) / 2.0}]

# The front end's pins sit on its own M6 tracks, which are the platform's, so
# they only meet our tracks when it stands on a whole number of M6 pitches.
# Off the grid, every wire to them jogs and breaks spacing to its blockage.
# That puts its foot 56 nm below the core, which place_macro refuses, so it is
# placed directly.
set m6_tracks [$block findTrackGrid [$tech findLayer M6]]
lassign [lrange [$m6_tracks getGridY] 0 1] first_track second_track
set m6_pitch [expr {$second_track - $first_track}]
set frontend_y [expr {int(floor($frontend_y * $dbu / $m6_pitch)) * $m6_pitch}]
$frontend setOrient R0
$frontend setLocation [expr {round($strip_ux * $dbu)}] $frontend_y
$frontend setPlacementStatus FIRM
set frontend_ux [microns [[$frontend getBBox] xMax]]
if {$frontend_ux > $keepout_lx - $::env(MONITOR_KEEPOUT_MARGIN)} {
  utl::error FLW 703 [format "The front end ends at %.2f um, less than %.1f um west of the keep-out at %.2f um." \
    $frontend_ux $::env(MONITOR_KEEPOUT_MARGIN) $keepout_lx]
}

# Banks in a 2x2 array around the corridor
# The spare width goes into the two channels up to their limit, and the rest
# is left at the east edge, where the result pins need no room.
set spare [expr {$core_ux - $frontend_ux - 2 * $bank_width}]
if {$spare < 0} {
  utl::error FLW 704 "Two banks ($bank_width um each) do not fit east of the front end."
}
set channel [expr {min($spare / 2.0, $::env(PARTITION_CHANNEL))}]
set west_x [expr {$frontend_ux + $channel}]
set east_x [expr {$west_x + $bank_width + $channel}]
set north_y [expr {$core_uy - $bank_height}]
set south_y $core_ly

place_macro -macro_name u_bank0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_bank2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_bank3 -location [list $east_x $south_y] -orientation MX

# Corridor between the bank rows
set corridor_ly [microns [[[$block findInst u_bank2] getBBox] yMax]]
set corridor_uy [microns [[[$block findInst u_bank0] getBBox] yMin]]
set corridor_height [expr {$corridor_uy - $corridor_ly}]
if {$corridor_height < $::env(CORRIDOR_MIN_HEIGHT)} {
  utl::error FLW 705 [format "The corridor is %.2f um tall, less than %.1f um." \
    $corridor_height $::env(CORRIDOR_MIN_HEIGHT)]
}
if {$keepout_ly < $corridor_ly || $keepout_uy > $corridor_uy} {
  utl::error FLW 706 "The keep-out does not lie inside the corridor."
}
utl::info FLW 707 [format "Corridor %.2f to %.2f um (%.2f um), channels %.2f um, keep-out %.2f %.2f %.2f %.2f." \
  $corridor_ly $corridor_uy $corridor_height $channel $keepout_lx $keepout_ly $keepout_ux $keepout_uy]

# Keep-out: no cells, and no wires below M6
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

# Rows only in the corridor, cut at the keep-out
# Short pieces are dropped, because rows narrower than the tap spacing beside
# a partition get no taps.
set row_lx [expr {round($frontend_ux * $dbu)}]
set row_ly [expr {round($corridor_ly * $dbu)}]
set row_uy [expr {round($corridor_uy * $dbu)}]
set shortest [expr {round($::env(CORRIDOR_MIN_ROW) * $dbu)}]
set pieces {}
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  lappend strip_rows [list [$box xMin] [$box yMin] [$row getOrient]]
  if {[$box yMin] >= $row_ly && [$box yMax] <= $row_uy} {
    set spans [list [list [expr {max([$box xMin], $row_lx)}] [$box xMax]]]
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      set spans [list [list [lindex $spans 0 0] $x0] [list $x1 [$box xMax]]]
    }
    foreach span $spans {
      lassign $span lx ux
      set origin [expr {[$box xMin] + int(ceil(double($lx - [$box xMin]) / $site_width)) * $site_width}]
      set count [expr {($ux - $origin) / $site_width}]
      if {$count * $site_width >= $shortest} {
        lappend pieces [list $site $origin [$box yMin] [$row getOrient] $count]
      }
    }
  }
  odb::dbRow_destroy $row
}
# Port buffer strip: rows over the core's height, up to the row halo of the
# front end
set strip_sites [expr {int(floor(($::env(PORT_BUFFER_STRIP) - $::env(MACRO_ROWS_HALO_X)) * $dbu / $site_width))}]
foreach row_origin $strip_rows {
  lassign $row_origin x y orient
  lappend pieces [list $site $x $y $orient $strip_sites]
}

set index 0
foreach piece $pieces {
  lassign $piece site x y orient count
  odb::dbRow_create $block ROW_$index $site $x $y $orient HORIZONTAL $count [$site getWidth]
  incr index
}
utl::info FLW 708 "Corridor and port buffer strip hold $index rows."
