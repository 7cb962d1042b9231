# Power grid of a partition: rails on M1 and M2, straps on M5 and M6, pins on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 straps are placed symmetrically about the core's horizontal centre line,
# VDD first and last (the offset counts to a strap's centre), so that a bank mirrored about X at the top keeps every
# supply pin where the unmirrored copy has a pin of the same net.
set strap_pitch 5.4
set strap_width [expr {[info exists ::env(PDN_M6_WIDTH)] ? $::env(PDN_M6_WIDTH) : 0.288}]
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set vdd_straps [expr {int(floor(($core_height - 2.0 - $strap_width) / $strap_pitch)) + 1}]
set vdd_offset [expr {($core_height - ($vdd_straps - 1) * $strap_pitch) / 2.0}]
set vdd_offset [expr {round($vdd_offset * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch \
  -offset $vdd_offset -nets VDD -number_of_straps $vdd_straps
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$vdd_offset + $strap_pitch / 2.0}] -nets VSS -number_of_straps [expr {$vdd_straps - 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their supply pins are M4 bars, joined from M5 straps above
# A bucket register file is 8.4 um wide, so the core's 5.4 um pitch gave it one
# strap of each net and 1.27% of static drop. Over the macros the straps run at
# 2.16 um, which gives every macro at least three of each.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
