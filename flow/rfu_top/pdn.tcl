# Top grid: rails in the corridor, M7 straps onto the partitions, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps off the keep-out, so that all its M6 tracks carry the buses,
# and off the rowless strip west of it, where their ends would stand in front
# of the front end's M6 pins. The grid avoids obstructions, and these are
# removed again after the grid.
source [file join [file dirname [info script]] keepout.tcl]
foreach box [list [monitor_keepout] [corridor_mouth]] {
  odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M6] {*}$box
}

# Corridor rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Upper mesh over the whole die
# The partitions draw about 230 mW through it, so M8 and M9 take straps of
# their widest (2 um, at the 1 um spacing that this width needs) and M7
# doubles its straps over the partitions' M6 pins. M7 straps stay under the
# deck's 0.64 um width limit (M7.W.2).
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

# Partitions' M6 supply pins onto the M7 straps
define_pdn_grid -macro -cells {rfu_frontend rfu_bank} -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
