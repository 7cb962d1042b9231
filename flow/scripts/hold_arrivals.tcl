# Clock arrivals and hold of the descriptor's capture registers and of scan pairs, flat, one corner a session

proc fail {message} {
  puts "hold-arrivals: FAIL ($message)"
  exit 1
}

foreach name {HOLD_CORNER HOLD_SDC HOLD_TOP_NETLIST HOLD_TOP_SPEF HOLD_FRONTEND_NETLIST HOLD_FRONTEND_SPEF
              HOLD_BANK_NETLIST HOLD_BANK_SPEF HOLD_PAIRS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(HOLD_CORNER)
set sdc $::env(HOLD_SDC)
foreach file [list $sdc $::env(HOLD_TOP_NETLIST) $::env(HOLD_TOP_SPEF) $::env(HOLD_FRONTEND_NETLIST) \
                $::env(HOLD_FRONTEND_SPEF) $::env(HOLD_BANK_NETLIST) $::env(HOLD_BANK_SPEF)] {
  if {![file isfile $file]} { fail "missing $file" }
}

# Libraries of the corner, as flat timing reads them
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_folder/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "[llength $found] libraries for $group $vt $corner_tag" }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $lib_folder/$macro.lib
}

# Flat design
read_verilog $::env(HOLD_FRONTEND_NETLIST)
read_verilog $::env(HOLD_BANK_NETLIST)
read_verilog $::env(HOLD_TOP_NETLIST)
link_design rfu_top
read_spef $::env(HOLD_TOP_SPEF)
read_spef -path u_frontend $::env(HOLD_FRONTEND_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(HOLD_BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
    fail "no clock arrival at [get_full_name $pin] ($arrival)"
  }
  return $arrival
}

proc spread {values} {
  if {[llength $values] == 0} { fail "no values to summarize" }
  set sum [tcl::mathop::+ 0.0 {*}$values]
  format "min %.1f, mean %.1f, max %.1f ps (%d)" [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc bins {values edges} {
  set counts {}
  set low -inf
  foreach high [concat $edges inf] {
    set count 0
    foreach value $values {
      if {$value >= $low && $value < $high} { incr count }
    }
    lappend counts "\[$low,$high): $count"
    set low $high
  }
  join $counts ", "
}

proc report {line} {
  puts "hold-arrivals $::corner: $line"
}

# Chip's mean arrival: the mean of the port registers' clock arrivals, as
# flat timing takes it for the port register skew
set levels {u_frontend u_bank0 u_bank1 u_bank2 u_bank3}
array set port_register {}
foreach partition $levels {
  foreach port [get_pins -quiet $partition/*] {
    if {[llength [get_property $port clocks]] > 0} continue
    if {[get_property $port direction] eq "input"} {
      set ends [concat [get_fanout -from $port -endpoints_only] [get_fanin -to $port -startpoints_only]]
    } else {
      set ends [concat [get_fanin -to $port -startpoints_only] [get_fanout -from $port -endpoints_only]]
    }
    foreach pin $ends {
      if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set port_register([get_full_name $clock_pin]) $clock_pin
      }
    }
  }
}
if {[array size port_register] == 0} { fail "no port registers" }
set chip_mean [mean [lmap name [array names port_register] { clock_arrival $port_register($name) }]]
report [format "chip's mean clock arrival %.1f ps (%d port registers, as flat timing)" $chip_mean \
  [array size port_register]]

# Descriptor paths: the worst hold path into each capture register
set paths [find_timing_paths -path_delay min -from [get_ports {desc_valid desc_data*}] \
             -group_path_count 10000 -endpoint_path_count 1]
if {[llength $paths] == 0} { fail "no hold path from the descriptor ports" }
set capture_pins {}
set slacks {}
set strip {}
set inside {}
set top_holds {}
set frontend_holds {}
set needs {}
set lateness {}
set reference {}
set hold_time {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {![string match u_frontend/* [get_full_name $endpoint]]} continue
  set cell [get_cells -of_objects $endpoint]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} continue
  lappend capture_pins [get_full_name $clock_pin]
  set slack [get_property $path slack]
  lappend slacks $slack

  # Stages of the data: port to the first cell in the front end, then to D
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set boundary ""
  set previous $start
  set top_hold 0.0
  set frontend_hold 0.0
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$boundary eq "" && [string match u_frontend/* $name]} { set boundary $arrival }
    if {[regexp {(^|/)hold\d+/Y$} $name]} {
      if {[string match u_frontend/* $name]} {
        set frontend_hold [expr {$frontend_hold + $arrival - $previous}]
      } else {
        set top_hold [expr {$top_hold + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {$boundary eq ""} { fail "the path to [get_full_name $endpoint] never enters u_frontend" }
  lappend strip [expr {$boundary - $start}]
  lappend inside [expr {$end - $boundary}]
  lappend top_holds $top_hold
  lappend frontend_holds $frontend_hold

  # What hold needs of the data: the capture clock, uncertainty and the flop's hold
  set need [expr {$end - $slack - $start}]
  set capture [clock_arrival $clock_pin]
  lappend needs $need
  lappend lateness [expr {$capture - $chip_mean}]
  lappend reference $start
  lappend hold_time [expr {$need - ($capture - $start) - 8.0}]
}
if {[llength $capture_pins] == 0} { fail "no descriptor path ends at a register of u_frontend" }
set capture_arrivals [lmap name $capture_pins { clock_arrival [get_pins $name] }]
# Spare flops have no clock and are left out
set other_arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {![string match u_frontend/* $name] || $name in $capture_pins} continue
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e29} { lappend other_arrivals $arrival }
}
set frontend_mean [mean $other_arrivals]
report "descriptor capture registers, clock arrival: [spread $capture_arrivals]"
report [format "  against the chip's mean %.1f ps: %+.1f to %+.1f ps, mean %+.1f" $chip_mean \
  [expr {[tcl::mathfunc::min {*}$capture_arrivals] - $chip_mean}] \
  [expr {[tcl::mathfunc::max {*}$capture_arrivals] - $chip_mean}] [expr {[mean $capture_arrivals] - $chip_mean}]]
report [format "  against the front end's other registers' mean %.1f ps (%d): %+.1f to %+.1f ps, mean %+.1f" \
  $frontend_mean [llength $other_arrivals] \
  [expr {[tcl::mathfunc::min {*}$capture_arrivals] - $frontend_mean}] \
  [expr {[tcl::mathfunc::max {*}$capture_arrivals] - $frontend_mean}] [expr {[mean $capture_arrivals] - $frontend_mean}]]
report "descriptor data at the ports (input delay reference): [spread $reference]"
report "descriptor port to the first cell in u_frontend (strip): [spread $strip]"
report "  of it in the top's hold buffers: [spread $top_holds]"
report "first cell in u_frontend to D: [spread $inside]"
report "  of it in the front end's hold buffers: [spread $frontend_holds]"
report "  without hold buffers: [spread [lmap total $inside hold $frontend_holds { expr {$total - $hold} }]]"
report "delay that hold needs from the port: [spread $needs]"
report "  capture clock against the chip's mean: [spread $lateness]"
report "  hold time of the flop, with CRPR: [spread $hold_time]"
report "hold slack at the capture registers: [spread $slacks]"
report "  distribution: [bins $slacks {0 10 20 30 40 50 60 80}]"
set worst [lindex [lsort -real -index 0 [lmap slack $slacks pin $capture_pins { list $slack $pin }]] 0]
report [format "  worst %.1f ps at %s" {*}$worst]

# Scan pairs from the netlist walk. Scan enable is freed as in the shift
# mode, so that the scan inputs' hold checks are timed.
unset_case_analysis [get_ports scan_en]
proc pin_of {name} {
  # Brackets in the flops' names would read as patterns
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} { fail "no pin $name" }
  return $pin
}
foreach {level prefix} {frontend u_frontend/ bank u_bank0/ top ""} {
  set file [file join $::env(HOLD_PAIRS_DIR) pairs_$level.txt]
  if {![file isfile $file]} { fail "missing $file" }
  set channel [open $file]
  foreach side {different same} {
    set skews($side) {}
    set buffered($side) {}
    set scan_inputs($side) {}
  }
  while {[gets $channel line] >= 0} {
    lassign $line launch capture side holds
    set skew [expr {[clock_arrival [pin_of $prefix$capture/CLK]] - [clock_arrival [pin_of $prefix$launch/CLK]]}]
    lappend skews($side) $skew
    if {$holds > 0} { lappend buffered($side) $skew }
    set scan_input [pin_of $prefix$capture/SI]
    lappend scan_inputs($side) $scan_input
    set launch_early([get_full_name $scan_input]) [get_property [pin_of $prefix$launch/CLK] arrival_min_rise]
  }
  close $channel
  foreach side {different same} {
    if {[llength $skews($side)] == 0} { fail "no scan pairs on $side clock nets in $file" }
    report "scan pairs of $level on $side clock nets, capture less launch arrival: [spread $skews($side)]"
    if {$side eq "different"} {
      report "  distribution: [bins $skews($side) {-20 -10 0 10 20 30 40}]"
    }
    if {[llength $buffered($side)] > 0} {
      report "  of them with hold buffers: [spread $buffered($side)]"
    }

    # Hold at the scan input, counted from the launch clock's early arrival
    set needs {}
    set delays {}
    set slacks {}
    foreach path [find_timing_paths -path_delay min -to $scan_inputs($side) -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set launch $launch_early([get_full_name [get_property $path endpoint]])
      set slack [get_property $path slack]
      lappend needs [expr {[get_property $path required] - $launch}]
      lappend delays [expr {[get_property $path arrival] - $launch}]
      lappend slacks $slack
    }
    if {[llength $slacks] != [llength $scan_inputs($side)]} {
      fail "[llength $slacks] hold paths for [llength $scan_inputs($side)] scan inputs of $level"
    }
    report "  launch clock to scan input, needed: [spread $needs]"
    report "  launch clock to scan input, built: [spread $delays]"
    report "  hold slack at the scan inputs: [spread $slacks]"
  }
}
report "done"
