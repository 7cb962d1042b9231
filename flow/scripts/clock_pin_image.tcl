# Picture of the top's clock pin row and the south channel, from the top's DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
select -type Inst -name "clock_pin_buf*" -highlight 0
select -type Net -name "clk" -highlight 1

# The channel's lower end, from bank to bank, with the row and the pins
set block [ord::get_db_block]
set west [[$block findInst u_bank2] getBBox]
set east [[$block findInst u_bank3] getBBox]
set lx [expr {[ord::dbu_to_microns [$west xMax]] - 1.0}]
set ux [expr {[ord::dbu_to_microns [$east xMin]] + 1.0}]
save_image -area [list $lx 0 $ux [expr {$ux - $lx}]] -width 800 $::env(IMAGE)
