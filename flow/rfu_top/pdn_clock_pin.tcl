# Top grid with a strap pair over the clock pin's row
#
# The channel between the south banks carries no strap of the grid, so one M5
# pair runs up it from the row, beside the east bank and clear of the pins,
# which keep 0.5 um from the banks. An M5 obstruction north of the channel
# ends the pair at the corridor, whose rails and placed cells it leaves alone;
# in the channel it joins the M7 straps through M6.

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] clock_pin.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [clock_pin_row]
set strap_width 0.12
set strap_spacing 0.072
set bank_gap 0.108
set pair_lx [expr {double([dict get $row east]) / $dbu - $bank_gap - 2 * $strap_width - $strap_spacing}]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
# The offset names the first strap's centre
set offset [expr {round(($pair_lx + $strap_width / 2.0 - $core_lx) * 1000) / 1000.0}]
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch 5.4 -offset $offset \
  -number_of_straps 1

set corridor_ly [[[$block findInst u_bank2] getBBox] yMax]
set clock_pin_obstruction [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] \
  [expr {round($pair_lx * $dbu) - 100}] $corridor_ly [expr {[dict get $row east] - 20}] [[$block getDieArea] yMax]]
