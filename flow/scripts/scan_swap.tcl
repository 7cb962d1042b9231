# Scan swap: every DFFHQN register becomes an SDFH of the same name, SE on scan_en
#
# Synthesis gives DFFHQNx1_ASAP7_75t_R. The repair at the floorplan may have
# resized some or changed their Vt, so each keeps its drive and Vt in the swap.
# Both cells have D, CLK and QN alike, so the function stays in functional
# mode. SI stays open until the chains are stitched after global placement.
# Any other register cell stops the flow, because it would be left off the
# chains.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped {}
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> variant]} {
    if {[$master isSequential] && ![string match ICG* $master_name] && ![$master isBlock]} {
      lappend stray "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [[ord::get_db] findMaster SDFH$variant]
  if {$scan_master eq "NULL"} {
    lappend stray "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

if {[llength $stray] > 0} {
  error "scan swap: [llength $stray] registers have no scan twin, such as [lrange $stray 0 4]"
}
dict for {master_name count} $swapped {
  puts "scan swap: $count registers now $master_name"
}
