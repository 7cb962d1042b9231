# Spare cells on a level's routed release 1.1 database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_spare_start.odb 6_spare_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Filler and decap cells leave, so the free sites show, and global routing
# keeps every 1.1 route
remove_fillers
global_route -start_incremental

# Cluster contents: kind, cell and count
set cluster_cells {
  sdff  SDFHx1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
  buf   BUFx2_ASAP7_75t_R   1
}
set spares_per_cluster 0
foreach {kind cell count} $cluster_cells {
  incr spares_per_cluster $count
}

# Logic cells and registers of the level
set logic_cells 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [string match FILLER* $cell] || [string match DECAP* $cell] || [string match TAPCELL* $cell]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "SPARE: the start database already holds [$inst getName]"
  }
  incr logic_cells
  if {[$master isSequential] && ![string match ICG* $cell]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set clusters [expr {round(0.02 * $logic_cells / $spares_per_cluster)}]
puts "SPARE: $level has $logic_cells logic cells and [llength $registers] registers, so $clusters clusters"

# Areas kept free of spares, in database units
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set forbidden {}
proc forbid {lx ly ux uy why} {
  lappend ::forbidden [list $lx $ly $ux $uy]
  puts "SPARE: keep out of $why [format {%.2f %.2f %.2f %.2f} [expr {$lx / double($::dbu)}] [expr {$ly / double($::dbu)}] [expr {$ux / double($::dbu)}] [expr {$uy / double($::dbu)}]]"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}

if {$level ne "top"} {
  # SRAM halos and the band along the core edge
  set halo [um 3]
  foreach macro $partitions {
    set box [$macro getBBox]
    forbid [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "the halo of [$macro getName]"
  }
  set band [um 2]
  lassign $core_box lx ly ux uy
  forbid $lx $ly [expr {$lx + $band}] $uy "the west core edge"
  forbid [expr {$ux - $band}] $ly $ux $uy "the east core edge"
  forbid $lx $ly $ux [expr {$ly + $band}] "the south core edge"
  forbid $lx [expr {$uy - $band}] $ux $uy "the north core edge"
} else {
  # Corridor between the north and south banks, east of the front end
  set corridor_lx [lindex $core_box 0]
  set corridor_ly [lindex $core_box 1]
  set corridor_uy [lindex $core_box 3]
  set middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set name [[$inst getMaster] getName]
    if {$name eq "rfu_frontend"} {
      set corridor_lx [expr {max($corridor_lx, [$box xMax])}]
    } elseif {[$box yMax] < $middle} {
      set corridor_ly [expr {max($corridor_ly, [$box yMax])}]
    } else {
      set corridor_uy [expr {min($corridor_uy, [$box yMin])}]
    }
  }
  lassign $core_box lx ly ux uy
  forbid $lx $ly $corridor_lx $uy "the port-buffer strip, the front end and its channel"
  forbid $corridor_lx $ly $ux $corridor_ly "the south banks and their channels"
  forbid $corridor_lx $corridor_uy $ux $uy "the north banks and their channels"

  # Placement blockages: the partitions' halos as they are, and the monitor
  # keep-out with its margin
  set margin [um 2]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set over {}
    foreach inst $partitions {
      set inner [$inst getBBox]
      if {[$inner xMin] >= [$box xMin] && [$inner xMax] <= [$box xMax] && [$inner yMin] >= [$box yMin] && [$inner yMax] <= [$box yMax]} {
        set over [$inst getName]
      }
    }
    if {$over ne ""} {
      forbid [$box xMin] [$box yMin] [$box xMax] [$box yMax] "the halo of $over"
    } else {
      forbid [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] "the monitor keep-out"
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      forbid [$box xMin] [$box yMin] [$box xMax] [$box yMax] "fence [$region getName]"
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cluster centres: k-medians over the registers, seeded by the register
# nearest the mean and then by the register farthest from the seeds so far
set sum_x 0.0
set sum_y 0.0
foreach point $registers {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set mean [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set seed [lindex $registers 0]
foreach point $registers {
  if {[distance $point $mean] < [distance $seed $mean]} {
    set seed $point
  }
}
set centres [list $seed]
set nearest [lmap point $registers {distance $point $seed}]
while {[llength $centres] < $clusters} {
  set far 0
  for {set i 1} {$i < [llength $registers]} {incr i} {
    if {[lindex $nearest $i] > [lindex $nearest $far]} {
      set far $i
    }
  }
  set seed [lindex $registers $far]
  lappend centres $seed
  set nearest [lmap point $registers old $nearest {expr {min($old, [distance $point $seed])}}]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

for {set round 0} {$round < 30} {incr round} {
  array unset assigned
  foreach point $registers {
    set best 0
    set best_distance [distance $point [lindex $centres 0]]
    for {set k 1} {$k < $clusters} {incr k} {
      set reach [distance $point [lindex $centres $k]]
      if {$reach < $best_distance} {
        set best $k
        set best_distance $reach
      }
    }
    lappend assigned($best) $point
  }
  for {set k 0} {$k < $clusters} {incr k} {
    if {[info exists assigned($k)]} {
      lset centres $k [list [median [lmap point $assigned($k) {lindex $point 0}]] [median [lmap point $assigned($k) {lindex $point 1}]]]
    }
  }
}

# A centre in a kept area moves to the nearest point outside every kept area,
# 1 um clear of them, before it is held to free room below
set clearance [um 1]
proc inside {point box margin} {
  lassign $box lx ly ux uy
  lassign $point x y
  return [expr {$x > $lx - $margin && $x < $ux + $margin && $y > $ly - $margin && $y < $uy + $margin}]
}
proc free_point {point} {
  set blocked 0
  foreach box $::forbidden {
    if {[inside $point $box $::clearance]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    return $point
  }
  lassign $point x y
  set candidates {}
  foreach box $::forbidden {
    lassign $box lx ly ux uy
    set step [expr {$::clearance + 1}]
    lappend candidates [list [expr {$lx - $step}] $y] [list [expr {$ux + $step}] $y] \
      [list $x [expr {$ly - $step}]] [list $x [expr {$uy + $step}]]
  }
  set best {}
  foreach candidate $candidates {
    lassign $::core_box cx0 cy0 cx1 cy1
    lassign $candidate cx cy
    if {$cx < $cx0 || $cx > $cx1 || $cy < $cy0 || $cy > $cy1} {
      continue
    }
    set clear 1
    foreach box $::forbidden {
      if {[inside $candidate $box $::clearance]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || [distance $candidate $point] < [distance $best $point])} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    return [free_point_search $point]
  }
  return $best
}

# Rings of growing size around the point, for corners between kept areas
proc free_point_search {point} {
  set step [um 0.5]
  for {set ring 1} {$ring < 400} {incr ring} {
    set reach [expr {$ring * $step}]
    for {set offset [expr {-$reach}]} {$offset <= $reach} {incr offset $step} {
      foreach candidate [list \
          [list [expr {[lindex $point 0] + $offset}] [expr {[lindex $point 1] - $reach}]] \
          [list [expr {[lindex $point 0] + $offset}] [expr {[lindex $point 1] + $reach}]] \
          [list [expr {[lindex $point 0] - $reach}] [expr {[lindex $point 1] + $offset}]] \
          [list [expr {[lindex $point 0] + $reach}] [expr {[lindex $point 1] + $offset}]]] {
        set clear [expr {![inside $candidate $::core_box [expr {-$::clearance}]] ? 0 : 1}]
        foreach box $::forbidden {
          if {$clear && [inside $candidate $box $::clearance]} {
            set clear 0
          }
        }
        if {$clear} {
          return $candidate
        }
      }
    }
  }
  error "SPARE: no free point near $point"
}

set centres [lmap centre $centres {free_point $centre}]

# Free row segments: each row less its cells and the kept areas. A cluster
# goes into two runs of abutted cells, its flops and its gates, each whole in
# one segment, where its tie net moves few 1.1 wires.
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [llength $rows]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
array set taken {}

proc row_of {x y} {
  if {![dict exists $::rows_at $y]} {
    return -1
  }
  foreach index [dict get $::rows_at $y] {
    lassign [lindex $::rows $index] lx ly ux
    if {$x >= $lx && $x < $ux} {
      return $index
    }
  }
  return -1
}

proc take {lx ly ux uy} {
  set index 0
  foreach row $::rows {
    lassign $row row_lx row_ly row_ux row_uy
    if {$ly < $row_uy && $uy > $row_ly && $lx < $row_ux && $ux > $row_lx} {
      lappend ::taken($index) [list $lx $ux]
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set index [row_of [$box xMin] [$box yMin]]
  if {[[$inst getMaster] isBlock] || [$box dy] != $row_height || $index < 0} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    lappend taken($index) [list [$box xMin] [$box xMax]]
  }
}
foreach box $forbidden {
  take {*}$box
}

array set segment {}
set segments_at [dict create]
set segment_count 0
proc add_segment {index lo hi} {
  if {$hi <= $lo} {
    return
  }
  set ::segment($::segment_count) [list $index $lo $hi]
  dict lappend ::segments_at [lindex $::rows $index 1] $::segment_count
  incr ::segment_count
}
proc cut_segment {id lo hi} {
  lassign $::segment($id) index start end
  unset ::segment($id)
  set y [lindex $::rows $index 1]
  dict set ::segments_at $y [lsearch -all -inline -not -exact [dict get $::segments_at $y] $id]
  add_segment $index $start $lo
  add_segment $index $hi $end
}

for {set index 0} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows $index] row_lx row_ly row_ux row_uy
  set start $row_lx
  if {[info exists taken($index)]} {
    foreach span [lsort -integer -index 0 $taken($index)] {
      lassign $span lx ux
      if {$lx > $start} {
        add_segment $index $start $lx
      }
      set start [expr {max($start, $ux)}]
    }
  }
  if {$row_ux > $start} {
    add_segment $index $start $row_ux
  }
}
puts "SPARE: [array size segment] free row segments"

# Site-aligned start of a run of the given width in a segment, as near as
# the segment allows to the wanted start, or nothing
proc fit {id width want} {
  lassign $::segment($id) index lo hi
  lassign [lindex $::rows $index] row_lx row_ly row_ux row_uy orient site
  set first [expr {$row_lx + (($lo - $row_lx + $site - 1) / $site) * $site}]
  set last [expr {$row_lx + (($hi - $width - $row_lx) / $site) * $site}]
  if {$last < $first} {
    return {}
  }
  set at [expr {$row_lx + ((int($want) - $row_lx) / $site) * $site}]
  return [expr {min(max($at, $first), $last)}]
}

# Segment within the given rows that takes a run of the given width with its
# centre nearest to a point
proc nearest_room {point width rows_from rows_to} {
  lassign $point x y
  set best {}
  set best_cost 1e30
  foreach id [array names ::segment] {
    lassign $::segment($id) index
    set row_y [lindex $::rows $index 1]
    if {$row_y < $rows_from || $row_y > $rows_to || abs($row_y - $y) > $best_cost} {
      continue
    }
    set at [fit $id $width [expr {$x - $width / 2}]]
    if {$at eq ""} {
      continue
    }
    set cost [expr {abs($at + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $id $at]
    }
  }
  if {$best eq ""} {
    error "SPARE: no free room of [expr {$width / double($::dbu)}] um near $point"
  }
  return $best
}

proc place_run {insts id at} {
  lassign $::segment($id) index
  lassign [lindex $::rows $index] row_lx row_ly row_ux row_uy orient
  set x $at
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $row_ly
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  cut_segment $id $at $x
}

# Each centre is held to the nearest room for the cluster's flops. Where a
# register is then farther than the plan's distance target from every
# cluster, the cluster whose move costs least goes to the room nearest that
# register, as long as a move lowers the largest distance.
set flop_width 0
set gate_width [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]
foreach {kind cell count} $cluster_cells {
  set master [$db findMaster $cell]
  if {[$master isSequential]} {
    incr flop_width [expr {$count * [$master getWidth]}]
  } else {
    incr gate_width [expr {$count * [$master getWidth]}]
  }
}
proc cluster_room {point} {
  lassign [nearest_room $point $::flop_width -1e30 1e30] id at
  return [list [expr {$at + $::flop_width / 2}] [expr {[lindex $::rows [lindex $::segment($id) 0] 1] + $::row_height / 2}]]
}
set centres [lmap centre $centres {cluster_room $centre}]

proc largest_distance {centres} {
  set largest 0
  set farthest {}
  foreach point $::registers {
    set nearest 1e30
    foreach centre $centres {
      set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
    }
    if {$nearest > $largest} {
      set largest $nearest
      set farthest $point
    }
  }
  return [list $largest $farthest]
}
set target [um $::env(SPARE_TARGET_UM)]
lassign [largest_distance $centres] largest farthest
puts "SPARE: largest distance [expr {$largest / double($dbu)}] um from the k-medians, target [expr {$target / double($dbu)}] um"
for {set move 0} {$move < $clusters && $largest > $target - [um 2]} {incr move} {
  set room [cluster_room $farthest]
  set best {}
  set best_largest $largest
  for {set k 0} {$k < $clusters} {incr k} {
    lassign [largest_distance [lreplace $centres $k $k $room]] trial
    if {$trial < $best_largest} {
      set best $k
      set best_largest $trial
    }
  }
  if {$best eq ""} {
    break
  }
  lset centres $best $room
  lassign [largest_distance $centres] largest farthest
  puts "SPARE: cluster $best moved, largest distance now [expr {$largest / double($dbu)}] um"
}

# Clusters: every input on the cluster's tie net, the tie cell in the middle
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set new_insts {}
set cluster_of [dict create]
for {set k 0} {$k < $clusters} {incr k} {
  set prefix [format "spare_%s_c%02d" $level $k]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_0]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind cell count} $cluster_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "SPARE: no cell $cell"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  # Held against repair and resizing in later sessions
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  # The flops in one run at the centre, and the gates in one run in the free
  # room nearest to them, the tie cell in the middle
  set flops {}
  set gates {}
  foreach inst [lrange $members 1 end] {
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }
  set gates [linsert $gates [expr {[llength $gates] / 2}] [lindex $members 0]]
  lassign [nearest_room [lindex $centres $k] $flop_width -1e30 1e30] id at
  set flop_point [list [expr {$at + $flop_width / 2}] [expr {[lindex $rows [lindex $segment($id) 0] 1] + $row_height / 2}]]
  place_run $flops $id $at
  lassign [nearest_room $flop_point $gate_width -1e30 1e30] id at
  place_run $gates $id $at
  foreach inst $members {
    dict set cluster_of $inst $k
  }
  lappend new_insts {*}$members
}
puts "SPARE: [llength $new_insts] cells added in $clusters clusters of [expr {$spares_per_cluster + 1}]"

# Legalization with every 1.1 cell locked, which leaves runs on free sites
# where they are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cluster_of $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The kept areas are placement blockages while the spares are legalized
set held {}
foreach box $forbidden {
  lassign $box lx ly ux uy
  lassign $core_box cx0 cy0 cx1 cy1
  lappend held [odb::dbBlockage_create $block [expr {max($lx, $cx0)}] [expr {max($ly, $cy0)}] \
    [expr {min($ux, $cx1)}] [expr {min($uy, $cy1)}]]
}
detailed_placement
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each spare outside every kept area, near its centre
set moved 0
set misplaced 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach kept $forbidden {
    if {[inside $point $kept 0]} {
      puts "SPARE: [$inst getName] was legalized into a kept area at [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]"
      incr misplaced
    }
  }
  set moved [expr {max($moved, [distance $point [lindex $centres [dict get $cluster_of $inst]]])}]
}
if {$misplaced > 0} {
  error "SPARE: $misplaced spares in kept areas"
}
puts "SPARE: the farthest spare stands [expr {$moved / double($dbu)}] um from its cluster centre"
for {set k 0} {$k < $clusters} {incr k} {
  lassign [lindex $centres $k] x y
  puts [format "SPARE: cluster %02d at %.2f %.2f um" $k [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Supplies, and routing of the tie nets only
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill again, and the database for the finish steps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
