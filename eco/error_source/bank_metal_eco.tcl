# Error source ECO on the bank's final 1.2 database, from spare cells only
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set prefix eco_error_source

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Every instance by its name without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}

proc find_inst {pattern} {
  set found {}
  dict for {name inst} $::instances {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [plain_name [$inst getName]]/$pin is unconnected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The copy of a net nearest to a point, through the buffers and inverters
# that the layout hung on it, with the same polarity
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e30
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    set source [driver $current]
    if {!$inverted && $source ne "NULL"} {
      lassign [centre [$source getInst]] x y
      set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$gap < $best_distance} {
        set best $current
        set best_distance $gap
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $cell]}]]
    }
  }
  return $best
}

# Spares, each free: inputs on its cluster's tie net, output open
set spares {
  hold       spare_bank_c14_nand2_0 NAND2x1_ASAP7_75t_R
  capture    spare_bank_c14_nand2_1 NAND2x1_ASAP7_75t_R
  next_state spare_bank_c14_oai21_0 OAI21x1_ASAP7_75t_R
  flop       spare_bank_c08_sdff_0  SDFHx1_ASAP7_75t_R
  lookup     spare_bank_c08_inv_0   INVx1_ASAP7_75t_R
  bit_low    spare_bank_c08_aoi21_0 AOI21x1_ASAP7_75t_R
  bit        spare_bank_c08_inv_1   INVx1_ASAP7_75t_R
}
set spare [dict create]
set tie_nets {}
foreach {role name cell} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "ECO: no spare $name of cell $cell"
  }
  regexp {^(spare_bank_c\d\d)_} $name all cluster
  set tie [$block findNet ${cluster}_tie]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $tie} {
      error "ECO: $name/[[$iterm getMTerm] getName] is not on ${cluster}_tie, so the spare is not free"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "ECO: $name/[[$iterm getMTerm] getName] drives [$net getName], so the spare is not free"
    }
  }
  dict set spare $role $inst
  lappend tie_nets $tie
}
set tie_nets [lsort -unique $tie_nets]

# Tapped nets of release 1.2, each checked by its driver
proc tapped {net_name driver_name cell pin} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name"
  }
  set source [driver $net]
  if {$source eq "NULL" || [plain_name [[$source getInst] getName]] ne $driver_name
      || [[[$source getInst] getMaster] getName] ne $cell || [[$source getMTerm] getName] ne $pin} {
    error "ECO: $net_name is not driven by $driver_name/$pin ($cell)"
  }
  return $net
}

set keep [tapped eco_error_index_035 eco_error_index_091 AOI21x1_ASAP7_75t_R Y]
set not_load [tapped eco_error_index_036 eco_error_index_092 NAND2x1_ASAP7_75t_R Y]
set keep_load [tapped eco_error_index_038 eco_error_index_094 AND3x1_ASAP7_75t_R Y]
set read_select [tapped eco_error_index_020 eco_error_index_064 AND2x2_ASAP7_75t_L Y]

# !load is the NAND of uncorrectable and the valid flop's QN
set valid_flop [find_inst {u_regs.error_valid$*}]
if {[pin_net [find_inst eco_error_index_092] B] ne [pin_net $valid_flop QN]} {
  error "ECO: eco_error_index_036 is not built on error_valid"
}

# Lookup in stage B2 is the QN of b2_op[1], taken from its copy nearest the
# gate that reads it
set op_flop [find_inst {b2_op?1?$*}]
set lookup_net [nearest_copy [pin_net $op_flop QN] [centre [dict get $spare capture]]]
puts "ECO: lookup from [$lookup_net getName]"

set payload_flop [find_inst {b3_payload?29?$*}]
set old_bit [pin_net $payload_flop D]
puts "ECO: old bit 29 on [$old_bit getName], driven by [plain_name [[[driver $old_bit] getInst] getName]]"

# Global routing keeps every 1.2 route but those of the nets that change
global_route -start_incremental

# Every spare and tie net was marked do-not-touch in release 1.2. The used
# spares are released for the edit and marked again after it.
foreach {role name cell} $spares {
  [dict get $spare $role] setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

set changed_nets [concat $tie_nets [list $keep $not_load $keep_load $read_select $lookup_net $old_bit]]
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block "${::prefix}_$name"]
  lappend ::new_nets $net
  return $net
}

proc connect {role pin net} {
  set iterm [[dict get $::spare $role] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Next state of error_lookup
set hold_net [new_net hold_n]
connect hold A $keep
connect hold B $not_load
connect hold Y $hold_net

set capture_net [new_net capture_n]
connect capture A $keep_load
connect capture B $lookup_net
connect capture Y $capture_net

set flop_q_n [new_net lookup_n]
set next_net [new_net next]
connect next_state A1 $hold_net
connect next_state A2 $flop_q_n
connect next_state B $capture_net
connect next_state Y $next_net

set flop [dict get $spare flop]
connect flop D $next_net
connect flop QN $flop_q_n

# Read of bit 29
set lookup_bit [new_net lookup]
connect lookup A $flop_q_n
connect lookup Y $lookup_bit

set bit_low_net [new_net bit29_n]
connect bit_low A1 $read_select
connect bit_low A2 $lookup_bit
connect bit_low B $old_bit
connect bit_low Y $bit_low_net

set bit_net [new_net bit29]
connect bit A $bit_low_net
connect bit Y $bit_net
[$payload_flop findITerm D] disconnect
[$payload_flop findITerm D] connect $bit_net

# Clock from the leaf of the nearest error index flop
set nearest NULL
set nearest_distance 1e30
dict for {name inst} $instances {
  if {[string match {u_regs.error_*} $name]} {
    set gap [distance $inst $flop]
    if {$gap < $nearest_distance} {
      set nearest $inst
      set nearest_distance $gap
    }
  }
}
set clock_net [pin_net $nearest CLK]
connect flop CLK $clock_net
lappend changed_nets $clock_net
puts "ECO: clock from [$clock_net getName], the leaf of [plain_name [$nearest getName]] at [expr {$nearest_distance / 1000.0}] um"

# Scan enable from the nearest copy of the scan_en tree
set scan_enable [nearest_copy [$block findNet scan_en] [centre $flop]]
connect flop SE $scan_enable
lappend changed_nets $scan_enable
puts "ECO: SE from [$scan_enable getName]"

# Chain: the link between two register-block flops on the same leaf that
# passes nearest to the new flop. A link across leaves would give the shift
# paths in and out the skew between them.
set link_pin NULL
set link_distance 1e30
foreach iterm [$clock_net getITerms] {
  set sink [$iterm getInst]
  if {$sink eq $flop || ![string match u_regs.* [plain_name [$sink getName]]]} {
    continue
  }
  set si [$sink findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set source [driver [$si getNet]]
  if {$source eq "NULL" || [[$source getMTerm] getName] ne "QN"} {
    continue
  }
  set source_inst [$source getInst]
  if {![string match u_regs.* [plain_name [$source_inst getName]]] || [pin_net $source_inst CLK] ne $clock_net} {
    continue
  }
  set gap [expr {[distance $sink $flop] + [distance $source_inst $flop]}]
  if {$gap < $link_distance} {
    set link_pin $si
    set link_distance $gap
  }
}
if {$link_pin eq "NULL"} {
  error "ECO: no chain link between register-block flops on [$clock_net getName]"
}
set link_net [$link_pin getNet]
set link_source [[driver $link_net] getInst]
set link_sink [$link_pin getInst]
$link_pin disconnect
connect flop SI $link_net
$link_pin connect $flop_q_n
lappend changed_nets $link_net
puts "ECO: chain link [plain_name [$link_source getName]] to [plain_name [$link_sink getName]] over [$link_net getName]"

# Used spares and tie nets stay do-not-touch
foreach {role name cell} $spares {
  [dict get $spare $role] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# No input of a used spare is left on a tie net, and none floats
foreach {role name cell} $spares {
  foreach iterm [[dict get $spare $role] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $tie_nets} {
      error "ECO: $name/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  puts "ECO: used $name ($role)"
}

# Routing: the wires of every net whose pins changed are taken out, and the
# new nets and those are routed again. No cell moves, so no placement step
# runs, and the fillers stay where they are.
set rerouted {}
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "ECO: [llength $rerouted] 1.2 nets rerouted: [lsort $rerouted]"
puts "ECO: [llength $new_nets] new nets: [lsort [lmap net $new_nets {$net getName}]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
