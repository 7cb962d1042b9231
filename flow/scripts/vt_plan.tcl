# Vt plan: RVT registers and clock cells, LVT and SLVT logic where timing needs it
#
# The specification allows SLVT on at most 32% of the cells. Repairs pick SLVT
# freely, so after each repair the SLVT cells with the most setup slack go
# back to their LVT twins until the share is at SLVT_LIMIT_PCT. A cell is only
# swapped if its slack exceeds SLVT_SWAP_SLACK (ps) by 10 ps, which we keep for
# the slower twin.

set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 30}]
set swap_slack [expr {[info exists ::env(SLVT_SWAP_SLACK)] ? $::env(SLVT_SWAP_SLACK) : 20}]

proc vt_census {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [list $total $counts]
}

proc vt_report {label} {
  lassign [vt_census] total counts
  set shares {}
  foreach vt {R L SL} {
    lappend shares "${vt}VT [dict get $counts $vt] ([format %.1f [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]%)"
  }
  puts "vt plan, $label: $total cells, [join $shares {, }]"
  return [list $total [dict get $counts SL]]
}

lassign [vt_report before] total slvt
set allowed [expr {int(floor($total * $limit_pct / 100.0))}]

if {$slvt > $allowed} {
  estimate_parasitics -placement
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [string range $master_name 0 end-2]L]
    if {$twin eq "NULL"} {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack $inst $twin]
  }

  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt - $swapped <= $allowed} {
      break
    }
    lassign $candidate slack inst twin
    if {$slack < $swap_slack + 10.0} {
      break
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts "vt plan: $swapped SLVT cells back to LVT"
  lassign [vt_report after] total slvt
  if {$slvt > $allowed} {
    puts "vt plan: SLVT stays above $limit_pct% because the remaining SLVT cells lack slack"
  }
}
