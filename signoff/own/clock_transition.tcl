# Clock transition of one level with its own constraints, one mode and corner a session

foreach name {CLOCK_TRANSITION_LEVEL CLOCK_TRANSITION_MODE CLOCK_TRANSITION_CORNER CLOCK_TRANSITION_NETLIST
              CLOCK_TRANSITION_SPEF CLOCK_TRANSITION_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock-transition: FAIL ($name is not set)"
    exit 1
  }
}
set level $::env(CLOCK_TRANSITION_LEVEL)
set mode $::env(CLOCK_TRANSITION_MODE)
set corner $::env(CLOCK_TRANSITION_CORNER)
set sdc $::env(CLOCK_TRANSITION_SDC)
set label "$level $mode $corner"

proc fail {message} {
  puts "clock-transition $::label: FAIL ($message)"
  exit 1
}

proc report {line} {
  puts "clock-transition $::label: $line"
}

# Hard partitions of the top, as Liberty views of this corner
set macro_libraries {}
if {[info exists ::env(CLOCK_TRANSITION_MACRO_LIBS)]} {
  set macro_libraries $::env(CLOCK_TRANSITION_MACRO_LIBS)
}

foreach file [list $sdc $::env(CLOCK_TRANSITION_NETLIST) $::env(CLOCK_TRANSITION_SPEF) {*}$macro_libraries] {
  if {![file isfile $file]} { fail "missing $file" }
}

# Explicit limit, for constraints that state none
set given_limit none
if {[info exists ::env(CLOCK_TRANSITION_PS)] && $::env(CLOCK_TRANSITION_PS) ne ""} {
  set given_limit $::env(CLOCK_TRANSITION_PS)
  if {![string is double -strict $given_limit] || $given_limit <= 0} {
    fail "CLOCK_TRANSITION_PS is not a positive number ($given_limit)"
  }
}

# Libraries of the corner
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} { fail "unknown corner $corner" }
set corner_tag [dict get $corner_tags $corner]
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
  set file $lib_folder/$macro.lib
  if {![file isfile $file]} { fail "missing $file" }
  lappend libraries $file
}
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}

# Netlist and parasitics
read_verilog $::env(CLOCK_TRANSITION_NETLIST)
if {![link_design -no_black_boxes $level]} { fail "cannot link $level from the libraries read" }
read_spef $::env(CLOCK_TRANSITION_SPEF)

# Clock-path limits that the constraints set, caught as they are read. A limit
# on a clock without -data_path covers its clock network too.
set sdc_limits {}
rename set_max_transition ::clock_transition_set_max_transition
proc set_max_transition {args} {
  set flags [lsearch -all -inline -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  set on_clocks [expr {[llength [lindex $values 1]] > 0 && ![catch {get_property [lindex $values 1 0] period}]}]
  if {"-clock_path" in $flags || ($on_clocks && "-data_path" ni $flags)} {
    lappend ::sdc_limits [lindex $values 0]
  }
  uplevel 1 [list ::clock_transition_set_max_transition {*}$args]
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAM views are typical only, so their arcs carry 10%, as the partitions'
# constraints give them. The top's constraints name no SRAM.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Limit: the tighter of the constraints' own and the one given
foreach value $sdc_limits {
  if {![string is double -strict $value] || $value <= 0} { fail "unreadable clock-path limit $value in $sdc" }
}
if {[llength $sdc_limits] > 0} {
  set limit [tcl::mathfunc::min {*}$sdc_limits]
  set source "set by $sdc"
  if {$given_limit ne "none" && $given_limit < $limit} {
    set limit $given_limit
    set source "given, tighter than the [format %g [tcl::mathfunc::min {*}$sdc_limits]] ps of $sdc"
  }
} elseif {$given_limit ne "none"} {
  set limit $given_limit
  set source "given, $sdc sets none"
} else {
  fail "$sdc sets no clock-path max transition and none is given"
}
report "limit [format %g $limit] ps, $source"

# Clock network, walked from each clock's sources. Buffers, inverters, clock
# gates and any other cell with the clock on an output pass it on, and the
# clock pins of registers, SRAMs and partitions are its sinks.
set clocks [all_clocks]
if {[llength $clocks] == 0} { fail "$sdc defines no clock" }
foreach class {port buffer_in buffer_out gate_in gate_out sink other} { set members($class) {} }
array set walked {}
set loads {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[info exists walked($name)]} continue
    set walked($name) 1
    if {[get_property $source is_port]} {
      lappend members(port) $source
    } else {
      lappend members(other) $source
    }
    lappend loads {*}[get_fanout -from $source -pin_levels 1]
  }
}

proc clock_outputs {cell} {
  set outputs {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]] > 0} { lappend outputs $output }
  }
  return $outputs
}

proc classify {pin} {
  set cell [get_cells -of_objects $pin]
  set outputs [clock_outputs $cell]
  if {[llength $outputs] > 0 && [get_property $pin direction] eq "input"} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      return [list buffer_in buffer_out $outputs]
    }
    return [list gate_in gate_out $outputs]
  }
  if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
    return [list sink {} {}]
  }
  return [list other {} {}]
}

while {[llength $loads] > 0} {
  set next_loads {}
  foreach pin $loads {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[info exists walked($name)]} continue
    set walked($name) 1
    lassign [classify $pin] input_class output_class outputs
    lappend members($input_class) $pin
    foreach output $outputs {
      set walked([get_full_name $output]) 1
      lappend members($output_class) $output
      lappend next_loads {*}[get_fanout -from [get_nets -of_objects $output] -pin_levels 1]
    }
  }
  set loads $next_loads
}

# Pins and ports in the timer's own clock network that the walk missed are
# measured too. Spare registers have their clock pins tied off, so they are in
# neither.
set missed 0
foreach port [get_ports -quiet *] {
  if {[llength [get_property $port clocks]] == 0 || [info exists walked([get_full_name $port])]} continue
  set walked([get_full_name $port]) 1
  incr missed
  lappend members([expr {[get_property $port direction] eq "input" ? "port" : "other"}]) $port
}
foreach pin [get_pins -quiet -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0 || [info exists walked([get_full_name $pin])]} continue
  set walked([get_full_name $pin]) 1
  incr missed
  if {[get_property $pin direction] eq "input"} {
    lassign [classify $pin] class
  } else {
    set cell [get_cells -of_objects $pin]
    set class [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? "buffer_out" : "gate_out"}]
  }
  lappend members($class) $pin
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![info exists walked([get_full_name $pin])]} { incr unclocked }
}
report "clock network of [array size walked] pins, $missed of them found by the timer and not by the walk,\
  $unclocked register clock pins off it"

# Parasitics on every clock net. An unannotated net would read as a fast edge.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
array set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} { set unannotated($name) 1 }
}
foreach class {port buffer_out gate_out} {
  foreach pin $members($class) {
    if {[info exists unannotated([get_full_name $pin])]} {
      fail "clock net driven by [get_full_name $pin] has no parasitics"
    }
  }
}

# Slew at every pin, the worse of rise and fall
set total 0
set over 0
set worst {}
set class_names {port "port" buffer_in "tree buffer inputs" buffer_out "tree buffer outputs"
                 gate_in "gate inputs" gate_out "gate outputs" sink "sink clock pins" other "other clock loads"}
foreach {class title} $class_names {
  set class_over 0
  set class_worst {}
  foreach pin $members($class) {
    set name [get_full_name $pin]
    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew] || abs($slew) > 1e29} { fail "no $property at $name ($slew)" }
      lappend slews $slew
    }
    set slew [tcl::mathfunc::max {*}$slews]
    incr total
    if {$slew > $limit} {
      incr class_over
      report [format "over: %.1f ps at %s (%s)" $slew $name $title]
    }
    if {$class_worst eq "" || $slew > [lindex $class_worst 0]} { set class_worst [list $slew $name] }
  }
  if {$class_worst eq ""} {
    report "$title: none"
    continue
  }
  incr over $class_over
  if {$worst eq "" || [lindex $class_worst 0] > [lindex $worst 0]} { set worst $class_worst }
  report [format "%s: %d pins, worst %.1f ps at %s, %d over %g ps" $title [llength $members($class)] \
    {*}$class_worst $class_over $limit]
}

if {[llength $members(port)] == 0} { fail "no clock port found" }
if {[llength $members(sink)] == 0} { fail "no clock pin of a register, SRAM or partition found" }

set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
report [format "worst %.1f ps at %s, %d of %d pins over %g ps: %s" {*}$worst $over $total $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
