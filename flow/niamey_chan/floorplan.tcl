source flow/niamey_chan/setup.tcl
read_platform SS $macros
read_verilog build/flow/$level/synth.v
link_design $level
dont_use_cells
read_flow_constraints $level

# scan flops, so that the outline and all timing count them
swap_scan_flops $scan_exclude

# outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master isSequential]} { incr sinks }
}
set buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set tree_area [expr {ceil($sinks / 20.0) * [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]

# Taps need the outline, so iterate once: two per row and one every tap distance.
set outline [expr {($cell_area + $tree_area + $macro_area) / $utilisation}]
for {set pass 0} {$pass < 2} {incr pass} {
    set width [expr {sqrt($outline / $aspect)}]
    set height [expr {$width * $aspect}]
    set taps [expr {ceil($height / 0.27) * (2 + floor($width / $tap_distance))}]
    set outline [expr {($cell_area + $tree_area + $taps * $tap_area + $macro_area) / $utilisation}]
}
set width [expr {round(sqrt($outline / $aspect) / $width_step) * $width_step}]
set height [expr {round($outline / $width / $height_step) * $height_step}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set file [open build/flow/$level/outline.txt w]
puts $file "cell_area_um2 [format %.1f $cell_area]"
puts $file "clock_sinks $sinks"
puts $file "tree_area_um2 [format %.1f $tree_area]"
puts $file "tap_area_um2 [format %.1f [expr {$taps * $tap_area}]]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
puts $file "core_width_um [format %.3f $width]"
puts $file "core_height_um [format %.3f $height]"
puts $file "die_width_um [format %.3f $die_width]"
puts $file "die_height_um [format %.3f $die_height]"
puts $file "utilisation [format %.4f [expr {($cell_area + $tree_area + $taps * $tap_area + $macro_area) / ($width * $height)}]]"
close $file
puts "outline: $die_width x $die_height um, core $width x $height um"

# The core stands a little inside the outline, so that only the M6 straps reach the
# edge and become the supply pins.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers $signal_top

# SRAMs
source flow/niamey_chan/macros.tcl
check_macros [dict create fakeram_* $sram_orients]

# pins: the cell stream on the outer edge, all else on the inner edge facing the spine
set outer {}
set inner {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match cell_t* $name]} {
        lappend outer $name
    } else {
        lappend inner $name
    }
}
set_io_pin_constraint -pin_names $outer -region top:*
set_io_pin_constraint -pin_names $inner -region bottom:*

# buses stay together and in order, so that the top's wires reach them side by side
foreach bus {cell_tdata sym_x sym_recip sym_cell pstat_code stat_data coef_re coef_im res_tdata} {
    set bits {}
    for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$bus\[$bit\]"
    }
    set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps and grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/niamey_chan/pdn.tcl
check_supplies

save_stage $level floorplan
