# FLOW_LEVEL names the level, FLOW_IMAGE the picture, FLOW_STAGE the DEF (place).
set level $env(FLOW_LEVEL)
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "niamey"} {
    read_lef build/flow/niamey_chan/niamey_chan.lef
}
set stage [expr {[info exists env(FLOW_STAGE)] ? $env(FLOW_STAGE) : "place"}]
read_def build/flow/$level/$stage.def

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 600.0}]
save_image -resolution $resolution $env(FLOW_IMAGE)
