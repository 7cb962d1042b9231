# Macro placement of the partitions
#
# Every macro has its pins on its west edge (M4) and is turned only by mirroring.
# Each pin side faces a channel of standard-cell rows at least 14 um wide, which
# is the room for the SRAM hold buffers and keeps every row piece long enough
# to get taps.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set min_channel 14.04

# The pins are 24 nm squares on the macro's edge, 48 nm from its own M4 supply
# bars. At some track phases the router's M4 stub runs on past a pin and
# breaks corner spacing to those bars, and detailed routing does not converge.
# So every pin edge is put at a phase of 432 nm, the common period of the M1,
# M3 and M5 tracks and the sites, at which the member table (pins east, right
# edge at 0.088 um) and the first pair of register files (pins west, left
# edge at 0.415 um) routed clean.
set ::track_period 0.432
set ::east_pin_phase 0.088
set ::west_pin_phase 0.415

proc on_phase {x phase} {
  set period $::track_period
  set shift [expr {fmod($phase - $x, $period)}]
  if {$shift < 0} {
    set shift [expr {$shift + $period}]
  }
  return [expr {round(($x + $shift) * 1000) / 1000.0}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

switch $::env(DESIGN_NAME) {
  rfu_bank {
    # The corridor is below (south), so the macros line the north edge. From
    # the west: the member table with its pins east, then two back-to-back
    # pairs of bucket register files. The first register file of each pair
    # faces west and the second east, so channel A holds the pins of the
    # member table and the first file, channel B those of the second and
    # third files, and channel C, at the east end, those of the fourth.
    set member_tables [macros_of fakeram_256x64]
    set bucket_files [macros_of fakeregfile_128x64]
    if {[llength $member_tables] != 1 || [llength $bucket_files] != 4} {
      error "bank macros: expected 1 fakeram_256x64 and 4 fakeregfile_128x64, found [llength $member_tables] and [llength $bucket_files]"
    }
    lassign [macro_size fakeram_256x64] table_width table_height
    lassign [macro_size fakeregfile_128x64] file_width file_height

    set free_width [expr {$core_x1 - $core_x0 - $table_width - 4 * $file_width}]
    set channel_c [expr {$min_channel + 2 * $::track_period}]
    set channel_ab [expr {($free_width - $channel_c) / 2.0}]
    if {$channel_ab < $min_channel} {
      error "bank macros: channels of [format %.2f $channel_ab] um leave no room for hold buffers"
    }

    put_macro [lindex $member_tables 0] $core_x0 [expr {$core_y1 - $table_height}] MY
    set x [expr {$core_x0 + $table_width + $channel_ab}]
    foreach pair {{0 1} {2 3}} {
      lassign $pair west east
      set x [on_phase $x $::west_pin_phase]
      put_macro [lindex $bucket_files $west] $x [expr {$core_y1 - $file_height}] R0
      put_macro [lindex $bucket_files $east] [expr {$x + $file_width}] [expr {$core_y1 - $file_height}] MY
      set x [expr {$x + 2 * $file_width + $channel_ab}]
    }
  }

  rfu_frontend {
    # Two columns of two list memories against the west edge, all with their
    # pins east (MY). The west column's pins face the channel between the
    # columns; the east column's face the logic. One memory of each column
    # sits on the south edge and one on the north edge, so the rows between
    # them run the full width at the level of the top's corridor.
    set lists [macros_of fakeram_256x128]
    if {[llength $lists] != 4} {
      error "front-end macros: expected 4 fakeram_256x128, found [llength $lists]"
    }
    lassign [macro_size fakeram_256x128] list_width list_height
    set east_column_edge [on_phase [expr {$core_x0 + 2 * $list_width + $min_channel}] $::east_pin_phase]
    set column_x [list $core_x0 [expr {$east_column_edge - $list_width}]]
    set row_y [list $core_y0 [expr {$core_y1 - $list_height}]]
    foreach name $lists position {{0 0} {0 1} {1 0} {1 1}} {
      lassign $position column row
      put_macro $name [lindex $column_x $column] [lindex $row_y $row] MY
    }
  }

  default {
    error "no macro placement for $::env(DESIGN_NAME)"
  }
}
