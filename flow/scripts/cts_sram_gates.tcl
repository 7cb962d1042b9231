# Clock buffers for the SRAM clock gates, then the usual repair after the tree
#
# The tree builder hangs the SRAM clock gates of release 1.5 on one of its
# first nets, together with branch buffers, and that net runs along the whole
# macro edge: at SS the gates' clock pins read up to 66 ps of slew, over the
# 60 ps limit. Each group of gates that stand within 15 um of each other gets
# a clock buffer of its own at the group's centre, on the same net, so the
# long net ends at buffer inputs and each gate's clock wire is short.

set gate_group_um 15.0
set gate_buffer_cell BUFx12_ASAP7_75t_R
set block [ord::get_db_block]

# Gates whose gated clock reaches an SRAM clock pin through buffers alone
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    while {$net ne "NULL"} {
      set driver ""
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
          set driver [$source getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        lappend sram_gates $driver
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
set sram_gates [lsort -unique $sram_gates]
puts "SRAM gates: [llength $sram_gates]"

# Groups by place, in the order of the gates' names
proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set groups {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_gates] {
  lassign [centre_um $gate] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centre_um [lindex $groups $index 0]] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $gate_group_um} {
      lset groups $index [concat [lindex $groups $index] [list $gate]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $gate]
  }
}

# One buffer for each group, on the net that now feeds its gates
set count 0
foreach group $groups {
  set nets {}
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $group {
    set clock [$gate findITerm CLK]
    lappend nets [[$clock getNet] getName]
    lappend pins [get_pins [$gate getName]/CLK]
    lassign [centre_um $gate] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength [lsort -unique $nets]] != 1} {
    error "SRAM gates [lmap gate $group {$gate getName}] are on different clock nets: $nets"
  }
  set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  insert_buffer -buffer_cell $gate_buffer_cell -net [get_nets [lindex $nets 0]] -load_pins $pins \
    -location $location -buffer_name sram_gate_clkbuf_$count -net_name sram_gate_clk_$count
  incr count
}
foreach net [$block getNets] {
  if {[string match sram_gate_clk_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "SRAM gate clock buffers: $count for [llength $sram_gates] gates"

if {![info exists ::env(SRAM_GATES_ONLY)]} {
  source $::env(FLOW_SCRIPTS)/cts_repair.tcl
}
