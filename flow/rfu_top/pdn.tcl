# Top grid: rails in the corridor and the buffer strip, M7 onto the partitions, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps off the keep-out, so that all its M6 tracks carry the buses,
# off the rowless strip west of it, where their ends would stand in front of
# the front end's M6 pins, and off the 1.5 um along the banks' pin edges,
# where a strap would close the way into their pins. The grid avoids
# obstructions, and these are removed again after the grid.
source [file join [file dirname [info script]] keepout.tcl]
foreach box [list [monitor_keepout] [corridor_mouth] {*}[corridor_edges]] {
  odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M6] {*}$box
}

# Rails and straps of the corridor and the port buffer strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps follow the front end's own M6 supply pins, VDD and VSS 2.7 um
# apart, so that the straps in the port buffer strip run level with the front
# end's straps and leave free every track that its descriptor pins use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frontend [$block findInst u_frontend]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set frontend_y [expr {[lindex [$frontend getLocation] 1] / double($dbu)}]
set vdd_centre {}
foreach mpin [[[$frontend getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set vdd_centre [expr {$frontend_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {$vdd_centre eq {}} {
  utl::error FLW 741 "The front end has no VDD pin on M6."
}
set m6_pitch 5.4
set m6_offset [expr {fmod($vdd_centre - $core_ly, $m6_pitch)}]
set m6_offset [expr {round($m6_offset * 1000) / 1000.0}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_offset -nets VDD
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $m6_pitch \
  -offset [expr {fmod($m6_offset + $m6_pitch / 2.0, $m6_pitch)}] -nets VSS

# Upper mesh over the whole die
# The partitions draw about 230 mW through it, so M8 and M9 take straps of
# their widest (2 um, at the 1 um spacing that this width needs). M7 straps
# stay under the deck's 0.64 um width limit (M7.W.2), and the corridor and
# channels keep them at 5.4 um a pair, since the router needs M7 there.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

# Via spacing on V6 and V8 is set by the cut pitch, because the default
# arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: dense M7 over them, down to their M6 supply pins
# The top routes no signal on M7 over a partition, so there the straps stand
# at 2.176 um a pair, 2.5 times the corridor's density. Each partition's
# current enters its M6 pins within 1.1 um of a via, and M7 joins M9 in
# carrying current north and south.
define_pdn_grid -macro -cells {rfu_frontend rfu_bank} -name partitions -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
