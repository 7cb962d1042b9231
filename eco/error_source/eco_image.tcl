# Picture of the changed bank: the seven used spares (first colour), the new
# nets (second colour) and the free spares of clusters 8 and 14 (third), from
# its DEF, over the die or over AREA (um: x0 y0 x1 y1)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "spare_bank_c08_*" -highlight 2
select -type Inst -name "spare_bank_c14_*" -highlight 2
foreach name {spare_bank_c14_nand2_0 spare_bank_c14_nand2_1 spare_bank_c14_oai21_0 spare_bank_c08_sdff_0
  spare_bank_c08_inv_0 spare_bank_c08_aoi21_0 spare_bank_c08_inv_1} {
  select -type Inst -name $name -highlight 0
}
select -type Net -name "eco_error_source_*" -highlight 1

# Offscreen, the picture needs an explicit area
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
} else {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}
save_image -area $area -width 1600 $::env(IMAGE)
