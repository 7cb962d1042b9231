# Picture of a partition of release 1.5: each SRAM clock pin's gate and
# buffer (first colour) and the gated nets between them and the pin (second
# colour), from its DEF, over the die or over AREA (um: x0 y0 x1 y1)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/$macro.lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Walk back from every SRAM clock pin through its buffers to the gate
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      select -type Net -name [string map {\[ \\[ \] \\]} [$net getName]] -highlight 1
      set driver ""
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
          set driver [$source getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      select -type Inst -name [string map {\[ \\[ \] \\]} [$driver getName]] -highlight 0
      if {[[$driver getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        incr gates
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "gates highlighted: $gates"

# Offscreen, the picture needs an explicit area
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
} else {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}
save_image -area $area -width 1600 $::env(IMAGE)
