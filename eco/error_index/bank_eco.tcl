# Error index ECO on the bank's final 1.0 database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set eco_prefix eco_error_index

# Filler and decap cells leave, so the free sites show, and global routing
# keeps every 1.0 route but those of the nets that change
remove_fillers
global_route -start_incremental

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Every instance by its name without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}

proc find_register {pattern} {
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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
      lassign [centre $source] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set flip [string match INV* $cell]
      lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $best
}

# Patch netlist from synthesis of the patch logic
proc read_patch {path} {
  set text [read [open $path]]
  set cells {}
  set pattern {\n\s*([A-Za-z0-9_]+)\s+(\\?\S+)\s*\(([^;]*)\);}
  foreach {all cell name pins} [regexp -all -inline $pattern $text] {
    if {$cell eq "module"} {
      continue
    }
    set connections {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      lappend connections $pin [string trim $net]
    }
    lappend cells [list $cell [plain_name $name] $connections]
  }
  return $cells
}

set patch_cells [read_patch $::env(ECO_PATCH_NETLIST)]
if {[llength $patch_cells] == 0 || [regexp {\yassign\y} [read [open $::env(ECO_PATCH_NETLIST)]]]} {
  error "ECO: the patch netlist is empty or holds an assign"
}

# Register names that synthesis of the patched RTL gives
set register_names [dict create]
foreach name [regexp -all -inline {\\?u_regs\.error_[^\s(]+} [read [open $::env(ECO_BANK_NETLIST)]]] {
  set name [plain_name $name]
  regexp {^u_regs\.([^$]+)} $name all base
  dict set register_names $base $name
}
if {[dict size $register_names] != 12} {
  error "ECO: the patched netlist names [dict size $register_names] error index registers, not 12"
}

# Nets of the 1.0 layout that the patch reads
set register_block {0 0}
set count 0
dict for {name inst} $instances {
  if {[string match u_regs.* $name]} {
    lassign [centre $inst] x y
    lset register_block 0 [expr {[lindex $register_block 0] + $x}]
    lset register_block 1 [expr {[lindex $register_block 1] + $y}]
    incr count
  }
}
set register_block [list [expr {[lindex $register_block 0] / $count}] [expr {[lindex $register_block 1] / $count}]]
puts "ECO: register block centre [expr {[lindex $register_block 0] / 1000.0}] [expr {[lindex $register_block 1] / 1000.0}] um"

set port_nets [dict create]
set tapped_nets {}

proc tap {port net} {
  set copy [nearest_copy $net $::register_block]
  dict set ::port_nets $port $copy
  lappend ::tapped_nets $copy
  puts "ECO: $port from [$copy getName]"
}

# Clock leaves of the uncorrectable counter. Each new flop takes the leaf of
# the counter flop nearest to it, once it is placed.
set counter_flops {}
dict for {name inst} $instances {
  if {[string match {u_regs.uncorrectable?*} $name]} {
    lappend counter_flops $inst
  }
}
set clock_placeholder [odb::dbNet_create $block ${eco_prefix}_clock_placeholder]
dict set port_nets clk $clock_placeholder

# The reset pipe's last stage gives QN = bank_reset
tap bank_reset [pin_net [find_register {u_reset.stage_q?1?$*}] QN]
tap b2_valid_n [pin_net [find_register {b2_valid$*}] QN]
for {set bit 0} {$bit < 4} {incr bit} {
  tap "b2_op_n\[$bit\]" [pin_net [find_register "b2_op?$bit?\$*"] QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
  tap "b2_index_n\[$bit\]" [pin_net [find_register "b2_index?$bit?\$*"] QN]
}

# uncorrectable is the D net of b3_ecc_error. It gets a buffer of its own, so
# the update loop sees one added pin.
set ecc_error [find_register {b3_ecc_error$*}]
set uncorrectable_net [pin_net $ecc_error D]
set uncorrectable_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${eco_prefix}_uncorrectable_buffer]
set uncorrectable_copy [odb::dbNet_create $block ${eco_prefix}_uncorrectable]
[$uncorrectable_buffer findITerm A] connect $uncorrectable_net
[$uncorrectable_buffer findITerm Y] connect $uncorrectable_copy
dict set port_nets uncorrectable $uncorrectable_copy
lappend tapped_nets $uncorrectable_net
set new_insts [list $uncorrectable_buffer]

# Payload bits that the register feeds: bit k of the patch is bit 0 to 9,
# then 30 and 31 of b3_payload
set payload_bits {0 1 2 3 4 5 6 7 8 9 30 31}
set payload_pins {}
for {set k 0} {$k < 12} {incr k} {
  set flop [find_register "b3_payload?[lindex $payload_bits $k]?\$*"]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set new_net [odb::dbNet_create $block "${eco_prefix}_payload_[lindex $payload_bits $k]"]
  $d_pin disconnect
  $d_pin connect $new_net
  dict set port_nets "payload_next\[$k\]" $old_net
  dict set port_nets "payload_next_patched\[$k\]" $new_net
  lappend tapped_nets $old_net
  lappend payload_pins $d_pin
}

# Instances and nets of the patch. Its flops become the bank's scan flop
# (SDFHx1), named as in the patched synthesis.
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set new_flops {}
set internal_nets [dict create]
foreach cell $patch_cells {
  lassign $cell master_name name connections
  if {[string match DFFHQN* $master_name]} {
    regexp {^([^$]+)} $name all base
    if {![dict exists $register_names $base]} {
      error "ECO: no register $base in the patched netlist"
    }
    # The database keeps the brackets of a register's name escaped, as
    # synthesis wrote them, so a bit of the name is not taken for a bus index
    set register [string map {[ \\[ ] \\]} [dict get $register_names $base]]
    set inst [odb::dbInst_create $block $scan_flop $register]
    lappend new_flops $inst
  } else {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "${eco_prefix}_[string trim $name _]"]
  }
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[dict exists $port_nets [regsub {\[.*} $net_name ""]]} {
      set net [dict get $port_nets [regsub {\[.*} $net_name ""]]
    } elseif {[regexp {^(clk|bank_reset|uncorrectable|b2_|payload)} $net_name]} {
      error "ECO: port $net_name of the patch has no net"
    } else {
      if {![dict exists $internal_nets $net_name]} {
        dict set internal_nets $net_name [odb::dbNet_create $block "${eco_prefix}_[string trim $net_name _]"]
      }
      set net [dict get $internal_nets $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $new_flops] of them flops, [dict size $internal_nets] new nets inside the patch"

# Scan enable from the copy of the scan_en tree nearest the register block
set scan_enable [nearest_copy [$block findNet scan_en] $register_block]
foreach flop $new_flops {
  [$flop findITerm SE] connect $scan_enable
}
lappend tapped_nets $scan_enable
puts "ECO: SE from [$scan_enable getName]"

# Placement: each new cell starts at the centre of the 1.0 pins it connects
# to (cells fed only by new cells at the centre of those), and is legalized
# into free sites with every 1.0 cell locked
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set $inst 1
}
set position [dict create]

proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $::new_set $other_inst]} {
        if {![dict exists $::position $other_inst]} {
          continue
        }
        lassign [dict get $::position $other_inst] x y
      } else {
        lassign [centre $other_inst] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The gates that drive a b3_payload D pin stand beside that flop, so its
# 1.0 D net stays short
set pinned [dict create]
foreach d_pin $payload_pins {
  set source [driver [$d_pin getNet]]
  dict set position $source [centre [$d_pin getInst]]
  dict set pinned $source 1
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $pinned $inst]} {
      continue
    }
    set point [pin_centre $inst]
    if {$point ne ""} {
      dict set position $inst $point
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  if {[dict exists $position $inst]} {
    lassign [dict get $position $inst] x y
  } else {
    lassign $register_block x y
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new_insts {
  lassign [centre $inst] x y
  if {[dict exists $position $inst]} {
    lassign [dict get $position $inst] start_x start_y
    set moved [expr {max($moved, abs($x - $start_x) + abs($y - $start_y))}]
  }
  puts "ECO: placed [plain_name [$inst getName]] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "ECO: legalization moved a new cell at most [expr {$moved / 1000.0}] um"

# Clock of each new flop
set clock_nets {}
foreach flop $new_flops {
  lassign [centre $flop] flop_x flop_y
  set nearest {}
  set nearest_distance 1e30
  foreach counter $counter_flops {
    lassign [centre $counter] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $nearest_distance} {
      set nearest $counter
      set nearest_distance $distance
    }
  }
  set clock_net [pin_net $nearest CLK]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $clock_net
  lappend clock_nets $clock_net
  puts "ECO: [plain_name [$flop getName]] clocked by [$clock_net getName], the leaf of [plain_name [$nearest getName]]"
}
set clock_nets [lsort -unique $clock_nets]
odb::dbNet_destroy $clock_placeholder

# Scan: the twelve flops, ordered by place, go into the chain link (a QN to
# SI net) between two flops of the register block that passes nearest to
# them, preferably flops on the new flops' clock leaves, so that the shift
# paths in and out see no skew. A link out of the update loop's registers
# would put its critical nets up for rerouting.
set flop_x 0
set flop_y 0
foreach flop $new_flops {
  lassign [centre $flop] x y
  set flop_x [expr {$flop_x + $x / [llength $new_flops]}]
  set flop_y [expr {$flop_y + $y / [llength $new_flops]}]
}
set link_pin NULL
set link_distance 1e30
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst] || ![string match u_regs.* [plain_name [$inst getName]]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  set source [driver $net]
  if {$source eq "NULL" || ![string match u_regs.* [plain_name [$source getName]]]} {
    continue
  }
  if {[$source findITerm QN] eq "NULL" || [[$source findITerm QN] getNet] ne $net} {
    continue
  }
  lassign [centre $inst] x y
  lassign [centre $source] source_x source_y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y) + abs($source_x - $flop_x) + abs($source_y - $flop_y)}]
  foreach end [list $inst $source] {
    if {[pin_net $end CLK] ni $clock_nets} {
      set distance [expr {$distance + 1e9}]
    }
  }
  if {$distance < $link_distance} {
    set link_pin $si
    set link_distance $distance
  }
}
if {$link_pin eq "NULL"} {
  error "ECO: no chain link found"
}
set link_net [$link_pin getNet]
set link_source [driver $link_net]
puts "ECO: chain link [plain_name [$link_source getName]] to [plain_name [[$link_pin getInst] getName]] over [$link_net getName]"

set chain {}
foreach flop $new_flops {
  lassign [centre $flop] x y
  lappend chain [list $flop [expr {$x - $flop_x}]]
}
set chain [lmap item [lsort -real -index 1 $chain] {lindex $item 0}]
lassign [centre $link_source] source_x source_y
if {$source_x > $flop_x} {
  set chain [lreverse $chain]
}

$link_pin disconnect
set previous $link_net
foreach flop $chain {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
  if {$previous eq "NULL"} {
    error "ECO: [plain_name [$flop getName]] drives nothing"
  }
}
$link_pin connect $previous
lappend tapped_nets $link_net $previous
puts "ECO: chain order [lmap flop $chain {plain_name [$flop getName]}]"

# Supplies of the new cells
global_connect

# Routing: wires of every net whose pins changed are taken out; global
# routing then routes them and the new nets, and detailed routing follows
lappend tapped_nets {*}$clock_nets
set rerouted {}
foreach net [lsort -unique $tapped_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "ECO: [llength $rerouted] 1.0 nets rerouted: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill again, and the database for the finish steps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
