# Fences for the corridor's port registers, found by their connections

set block [ord::get_db_block]

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc signal_nets {inst io} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] == "NULL"} {
      continue
    }
    if {($io == "in" && [$iterm isInputSignal]) || ($io == "out" && [$iterm isOutputSignal])} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# First registers met when the nets are followed through logic, forward
# (after) or backward (before)
proc registers_near {nets direction} {
  set seen [dict create]
  set found [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction == "after" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction == "before" && ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $name 1
        if {[is_register $inst]} {
          dict set found $name $inst
        } elseif {$direction == "after"} {
          lappend next {*}[signal_nets $inst out]
        } else {
          lappend next {*}[signal_nets $inst in]
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc partition_pins {inst patterns} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$iterm getNet] != "NULL"} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

proc nets_of {iterms} {
  return [lmap iterm $iterms {$iterm getNet}]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc fence {name insts boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
      [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set insts [lmap inst $insts {expr {[$inst getGroup] == "NULL" ? $inst : [continue]}}]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 721 [format "Fence %s holds %d registers (%.1f um2) in %s." $name [llength $insts] \
    [cell_area $insts] $boxes]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set density $::env(CORRIDOR_FENCE_DENSITY)
set frontend [$block findInst u_frontend]
set core [$block getCoreArea]
set corridor_ly [microns [[[$block findInst u_bank2] getBBox] yMax]]
set corridor_uy [microns [[[$block findInst u_bank0] getBBox] yMin]]

# Keep-out
source [file join [file dirname [info script]] keepout.tcl]
lassign [lmap value [monitor_keepout] {microns $value}] keepout_lx keepout_ly keepout_ux keepout_uy

# X2: request registers in a strip along each bank's request pins
set north_depth 0
set south_depth 0
foreach index {0 1 2 3} {
  set bank [$block findInst u_bank$index]
  set requests [registers_near [nets_of [partition_pins $bank {req_*}]] before]
  set lx {}
  set ux {}
  foreach iterm [partition_pins $bank {req_*}] {
    set box [$iterm getBBox]
    if {$lx == {} || [microns [$box xMin]] < $lx} { set lx [microns [$box xMin]] }
    if {$ux == {} || [microns [$box xMax]] > $ux} { set ux [microns [$box xMax]] }
  }
  set depth [expr {max(6.0, [cell_area $requests] / $density / ($ux - $lx))}]
  if {[microns [[$bank getBBox] yMin]] >= $corridor_uy} {
    set box [list $lx [expr {$corridor_uy - $depth}] $ux $corridor_uy]
    set north_depth [expr {max($north_depth, $depth)}]
  } else {
    set box [list $lx $corridor_ly $ux [expr {$corridor_ly + $depth}]]
    set south_depth [expr {max($south_depth, $depth)}]
  }
  fence request$index $requests [list $box]
}

# The X1 and east bands take the corridor's height between the request strips
set band_ly [expr {$corridor_ly + $south_depth}]
set band_uy [expr {$corridor_uy - $north_depth}]
set band_height [expr {$band_uy - $band_ly}]

# X1: crossbar and metadata registers behind the front end, just east of the keep-out
set crossbar [registers_near [nets_of [partition_pins $frontend {slot_* meta_*}]] after]
set width [expr {max(10.0, [cell_area $crossbar] / $density / $band_height)}]
fence crossbar $crossbar [list [list $keepout_ux $band_ly [expr {$keepout_ux + $width}] $band_uy]]

# Y1 and R1: response and result registers at the east edge
set results {}
foreach index {0 1 2 3} {
  lappend results {*}[registers_near [nets_of [partition_pins [$block findInst u_bank$index] {rsp_*}]] after]
}
set result_nets {}
foreach bterm [$block getBTerms] {
  if {[string match result_* [$bterm getName]] && [$bterm getNet] != "NULL"} {
    lappend result_nets [$bterm getNet]
  }
}
lappend results {*}[registers_near $result_nets before]
set results [lsort -unique $results]
set east_ux [microns [$core xMax]]
set width [expr {max(10.0, [cell_area $results] / $density / $band_height)}]
fence results $results [list [list [expr {$east_ux - $width}] $band_ly $east_ux $band_uy]]
