# Flat timing of rfu_top with every partition's own netlist and parasitics, one mode and corner a session

proc fail {message} {
  puts "flat-timing $::env(FLAT_MODE) $::env(FLAT_CORNER): FAIL ($message)"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_FRONTEND_NETLIST FLAT_FRONTEND_SPEF
              FLAT_BANK_NETLIST FLAT_BANK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat-timing: FAIL ($name is not set)"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Path report, when asked for. An old one is removed first, so that a session
# that stops early leaves none.
if {[info exists ::env(FLAT_REPORT_DIR)] && $::env(FLAT_REPORT_DIR) ne ""} {
  set report [file join $::env(FLAT_REPORT_DIR) $mode.$corner.rpt]
  file delete $report
}

set sdc constraints/rfu_top.$mode.sdc
foreach file [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_FRONTEND_NETLIST) \
                $::env(FLAT_FRONTEND_SPEF) $::env(FLAT_BANK_NETLIST) $::env(FLAT_BANK_SPEF)] {
  if {![file isfile $file]} { fail "missing $file" }
}

# Libraries of the corner
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
# The kit ships a later SIMPLE release beside the one that the layout flow reads: take the flow's
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_folder/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "[llength $found] libraries for $group $vt $corner_tag" }
    lappend libraries {*}$found
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  lappend libraries $lib_folder/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# Netlists and parasitics
read_verilog $::env(FLAT_FRONTEND_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rfu_top

read_spef $::env(FLAT_TOP_SPEF)
read_spef -path u_frontend $::env(FLAT_FRONTEND_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints see the partitions as abstracts and name no SRAM, so the
# typical-only SRAM views get here the same 10% that each partition's constraints
# give them (checks too, since the timer scales a hold check by the early factor).
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Annotation
# Unloaded outputs (such as an adder's unused carry) carry no wire and are
# left unannotated, so only drivers of a loaded net count here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count
puts "flat-timing $mode $corner: $unannotated unannotated drivers, [llength $missing] of them loaded,\
  [expr {[info exists partial_count] ? $partial_count : 0}] partially annotated"
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 2]"
}

# Worst paths
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Ten worst paths of each group for the report
if {[info exists report]} {
  set channel [open $report w]
  puts $channel "Flat timing of rfu_top, mode $mode, corner $corner (ps)"
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_FRONTEND_NETLIST FLAT_FRONTEND_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF} {
    puts $channel "$name $::env($name)"
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e29} { fail "no constrained path ($value)" }
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat-timing %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps: %s" \
  $mode $corner $setup $hold $verdict]
if {[info exists report]} {
  set channel [open $report a]
  puts $channel [format "\nWorst setup slack %.1f ps, worst hold slack %.1f ps: %s" $setup $hold $verdict]
  close $channel
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
