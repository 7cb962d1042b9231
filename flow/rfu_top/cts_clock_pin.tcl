# After the tree: a buffer at the clock pin, then the steps of release 1.6
#
# The constraints drive the clock port with a BUFx2, which reaches the 60 ps
# clock-path limit at SS at about 7.7 fF, and the wire from the pin to the
# tree's root in the corridor carries 7 to 10 fF. A row at the pin, with a tap
# at each end, holds a buffer that takes the pin's one load, the root buffer,
# so the port sees only the buffer's input and a wire of a few microns. The
# row, the buffer and their supply come after the tree: the tree builder
# replaces any buffer that it finds on the clock, and the tree's balance
# across the partitions would not survive a new placement.

source [file join [file dirname [info script]] clock_pin.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [clock_pin_row]
set box [clock_pin_buffer_box]

# Row and taps
dict with row {
  odb::dbRow_create $block CLOCK_PIN_ROW $site $x $y $orient HORIZONTAL $sites $site_width
  foreach index {0 1} tap_x [list $x [expr {$x + ($sites - $tap_sites) * $site_width}]] {
    set tap_inst [odb::dbInst_create $block $tap CLOCK_PIN_TAP_$index]
    $tap_inst setOrient $orient
    $tap_inst setLocation $tap_x $y
    $tap_inst setPlacementStatus FIRM
  }
}

# Buffer on the port's net
set port_net [$block findNet clk]
if {$port_net == "NULL"} {
  utl::error FLW 735 "The clock port has no net."
}
set loads [llength [$port_net getITerms]]
set location [list [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 1]) / $dbu}]]
set buffer [insert_buffer -buffer_cell [[dict get $row buffer] getName] -net [get_nets clk] \
  -location $location -buffer_name clock_pin_buf -net_name clock_pin_net]
set buffer [sta::sta_to_db_inst $buffer]
$buffer setOrient [dict get $row orient]
$buffer setLocation [lindex $box 0] [lindex $box 1]
$buffer setPlacementStatus FIRM
[[$buffer findITerm Y] getNet] setSigType CLOCK
if {[llength [$port_net getITerms]] != 1} {
  utl::error FLW 736 "The clock port still drives [llength [$port_net getITerms]] pins."
}
utl::info FLW 737 [format "Clock pin buffer %s at %.3f %.3f um takes the port's %d loads." \
  [$buffer getName] {*}$location $loads]

# Grid again, with the row's rails and strap pair
# The grid's own shapes do not depend on the placed cells, so everywhere else
# they come out as before.
pdngen -ripup
source [file join [file dirname [info script]] pdn_clock_pin.tcl]
pdngen
source [file join [file dirname [info script]] pdn_keepout.tcl]
odb::dbObstruction_destroy $clock_pin_obstruction
global_connect

source $::env(FLOW_SCRIPTS)/cts_hold_recovery.tcl
