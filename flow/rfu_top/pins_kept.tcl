# Top pins at the places of an earlier layout
#
# A speed grade drops in where the 1.0 GHz part sits, so every port takes the
# layer, place and size that it has in PIN_PLACE_DEF, and the pin placer then
# finds nothing left to place. The regions of pins.tcl are set first, as for
# any layout. A port that the DEF lacks stops the step.
source [file join [file dirname [info script]] pins.tcl]

set def_file $::env(PIN_PLACE_DEF)
set channel [open $def_file]
set text [read $channel]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section

# One record a pin: its name, the layer and box of its shape, and its place
set kept [dict create]
foreach record [regexp -all -inline {\-\s+\S+[^;]*;} $pins_section] {
  if {![regexp {^-\s+(\S+)} $record -> name]} continue
  if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $record \
          -> layer x1 y1 x2 y2]} continue
  if {![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s} $record -> x y]} {
    error "pin $name in $def_file is not placed upright"
  }
  dict set kept $name [list $layer \
    [expr {double($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {double($y + ($y1 + $y2) / 2.0) / $def_units}] \
    [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
}

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $kept $name]} {
    error "port $name has no pin in $def_file"
  }
  lassign [dict get $kept $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
puts "pins kept: $placed ports placed as in $def_file"
