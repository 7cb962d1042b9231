# Timing, area and SRAM hold of a saved stage, from the ORFS results (REPORT_STAGE, e.g. 3_place)
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Parasitics and clocks as the stage has them
set stage_number [string index $stage 0]
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage_number >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

puts "stage $stage of $::env(DESIGN_NAME)"
report_design_area

# Setup (slow corner) and hold (fast corner), worst over the corners
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Hold into the SRAM inputs at the fast corner, and the hold buffers in front of them
set block [ord::get_db_block]
set macro_inputs 0
set macro_misses 0
set macro_worst 1e30
set macro_hold_buffers 0
set macro_near {0 0 0}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e29} {
      incr macro_inputs
      if {$slack < 0} {
        incr macro_misses
      }
      set macro_worst [expr {min($macro_worst, $slack)}]
      foreach limit {0 25 50} index {0 1 2} {
        if {$slack < $limit} {
          lset macro_near $index [expr {[lindex $macro_near $index] + 1}]
        }
      }
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    while {$net ne "NULL"} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
        break
      }
      incr macro_hold_buffers
      set net NULL
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set net [$candidate getNet]
        }
      }
    }
  }
}
puts "SRAM data inputs with hold slack under 0, 25 and 50 ps: [join $macro_near {, }]"
puts "SRAM data inputs timed for hold: $macro_inputs, missing hold: $macro_misses, worst hold slack [format %.1f $macro_worst] ps, hold buffers in front: $macro_hold_buffers"

# Cells by kind
foreach kind {BUF HB SDFH ICG TAPCELL} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $kind* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "cells $kind*: $count"
}
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
puts "cells named hold*: $hold_count"
