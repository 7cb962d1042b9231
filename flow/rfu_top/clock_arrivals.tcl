# Clock arrival at the top's registers and at the partitions' registers, by corner

# The stage's own SDC names the slow library in set_driving_cell, so the
# flow's constraints are read instead, as after the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[string index $stage 0] >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Insertion delay of a partition's view, at the first slew of its table
proc view_insertion {lib_file kind} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[0-9.\]+)," $text -> value]} {
    error "clock arrivals: no $kind clock tree path in $lib_file"
  }
  return $value
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "min %6.1f  mean %6.1f  max %6.1f  (%d)" [lindex $sorted 0] \
    [expr {$total / [llength $values]}] [lindex $sorted end] [llength $values]]
}

# One corner a session (CORNERS=slow or fast), since a pin's arrival is the
# latest over every corner loaded.
set corner $::env(CORNERS)
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
puts "$corner corner, top registers: [summary $registers]"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set lib_file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */${master}_${corner}.lib]
  set early [view_insertion $lib_file min]
  set late [view_insertion $lib_file max]
  puts [format "%s corner, %-10s clk %6.1f, its registers %6.1f to %6.1f" $corner [$inst getName] \
    $arrival [expr {$arrival + $early}] [expr {$arrival + $late}]]
}
