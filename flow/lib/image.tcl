# FLOW_LEVEL names the level, FLOW_IMAGE the picture and FLOW_IMAGE_WIDTH its pixels, FLOW_STAGE
# the DEF (place), or FLOW_DEF a DEF elsewhere. Cells show only at about 0.2 um a pixel, so
# the picture is drawn large.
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
    read_lef build/flow/niamey_chan/views/niamey_chan.lef
}
set stage [expr {[info exists env(FLOW_STAGE)] ? $env(FLOW_STAGE) : "place"}]
set def [expr {[info exists env(FLOW_DEF)] ? $env(FLOW_DEF) : "build/flow/$level/$stage.def"}]
read_def $def

# cells and macros over the grid, without the straps that would hide them
save_image -width $env(FLOW_IMAGE_WIDTH) \
    -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
    $env(FLOW_IMAGE)
