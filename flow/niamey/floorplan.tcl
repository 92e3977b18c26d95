source flow/niamey/setup.tcl
read_platform SS $macros $blocks
read_verilog build/flow/$level/synth.v
link_design $level
dont_use_cells
read_flow_constraints $level

swap_scan_flops $scan_exclude

# Die from the partition's outline: two rows of four partitions on either side of the
# spine, channels between them, the west column, an east channel for the residual pins
# and the always-on strips at the north and south edges.
proc on_grid {value} {
    global grid_step
    expr {floor($value / $grid_step + 1e-6) * $grid_step}
}
set partition [[ord::get_db] findMaster niamey_chan]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set columns {}
set x [on_grid $west_column]
for {set column 0} {$column < 4} {incr column} {
    lappend columns $x
    set x [on_grid [expr {$x + $partition_width + $channel}]]
}
set south_row [on_grid $strip]
set north_row [on_grid [expr {$south_row + $partition_height + $spine}]]
set die_width [expr {ceil(([lindex $columns 3] + $partition_width + $east_channel) / 0.432) * 0.432}]
set die_height [expr {ceil(($north_row + $partition_height + $strip) / 0.54) * 0.54}]
puts "die: $die_width x $die_height um"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers $signal_top

# Partitions: channel c is u_chan<c>, north row 0 to 3 and south row 4 to 7, west to
# east. The south row is mirrored so that both inner edges face the spine.
set block [ord::get_db_block]
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    set inst [$block findInst u_chan$channel_index]
    if {$inst eq "NULL"} { error "no partition u_chan$channel_index" }
    set x [lindex $columns [expr {$channel_index % 4}]]
    if {$channel_index < 4} {
        place_macro -macro_name u_chan$channel_index -location [list $x $north_row] -orientation R0 -exact
    } else {
        place_macro -macro_name u_chan$channel_index -location [list $x $south_row] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# The power store's two SRAMs stand upright in the west column beside the spine, one over
# the other, with their pins facing west into the column, where the store's logic sits
# beside the reference intake that feeds it. Turned, their pins could not be reached: each
# is a square on M4 at the edge, under the macro's own M4 blockage.
set stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend stores $inst }
}
if {[llength $stores] != 2} { error "expected two power-store SRAMs, found [llength $stores]" }
set stores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores]
set sram [[lindex $stores 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set spine_bottom [expr {$south_row + $partition_height}]
set spine_centre [expr {($spine_bottom + $north_row) / 2}]
set store_x [on_grid [expr {[lindex $columns 0] - $macro_halo - $sram_width}]]
set stack_gap 0.432
place_macro -macro_name [[lindex $stores 0] getName] \
    -location [list $store_x [expr {$spine_centre + $stack_gap / 2}]] -orientation R0
place_macro -macro_name [[lindex $stores 1] getName] \
    -location [list $store_x [expr {$spine_centre - $stack_gap / 2 - $sram_height}]] -orientation R0

# Each store moves away from the other until its M4 pins lie on M4 tracks. Below M4,
# routing is blocked in the gap between them; M4 stays open there, since the upper one's
# first pin is reached along it.
proc pins_onto_tracks {inst direction} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M4]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} break
    }
    set box [$iterm getBBox]
    set below [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
    set shift [expr {$direction < 0 ? -$below : ($step - $below) % $step}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
}
pins_onto_tracks [lindex $stores 0] 1
pins_onto_tracks [lindex $stores 1] -1
foreach inst $stores { $inst setPlacementStatus FIRM }
set gap_low [[[lindex $stores 1] getBBox] yMax]
set gap_high [[[lindex $stores 0] getBBox] yMin]
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [[[lindex $stores 0] getBBox] xMin] $gap_low [[[lindex $stores 0] getBBox] xMax] $gap_high
}
check_macros [dict create fakeram_* $sram_orients niamey_chan {R0 MX}]

# Channels hold routes only: their rows would be too short for taps.
set channel_boxes {}
for {set column 0} {$column < 3} {incr column} {
    set left [expr {[lindex $columns $column] + $partition_width}]
    set right [lindex $columns [expr {$column + 1}]]
    foreach {bottom top} [list $south_row $spine_bottom $north_row [expr {$north_row + $partition_height}]] {
        set box [lmap value [list $left $bottom $right $top] { ord::microns_to_dbu $value }]
        odb::dbBlockage_create $block {*}$box
        lappend channel_boxes $box
    }
}

# pins
set cell_pins {}
set east {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[regexp {^cell_in([0-7])_} $name -> channel_index]} {
        dict lappend cell_pins $channel_index $name
    } elseif {[string match res_out* $name]} {
        lappend east $name
    } elseif {$name ne "clk"} {
        lappend west $name
    }
}

# cell inputs over their own partition
dict for {channel_index names} $cell_pins {
    set x [lindex $columns [expr {$channel_index % 4}]]
    set span "[expr {$x + 2}]-[expr {$x + $partition_width - 2}]"
    set edge [expr {$channel_index < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names $names -region $edge:$span
}

# residuals leave on the east edge beside the spine, everything else on the west
set_io_pin_constraint -pin_names $east -region right:[expr {$spine_bottom - $partition_height / 2}]-[expr {$north_row + $partition_height / 2}]
set_io_pin_constraint -pin_names $west -region left:[expr {$spine_bottom - $partition_height / 2}]-[expr {$north_row + $partition_height / 2}]

# the clock enters at the southwest corner, where the radio's clock generator is
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$strip / 2}]] -force_to_die_boundary
# The cell inputs on the north and south edges are on M3, since M5 carries supply
# stripes up to the die's edge, and they keep clear of each stripe, whose vias down to the
# edge rows' rails take M3 as well.
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.4
set stripe_offset 0.3
set excluded {}
for {set x $stripe_offset} {$x < $die_width} {set x [expr {$x + $stripe_pitch}]} {
    set span [format "%.3f-%.3f" [expr {$x - 0.1}] [expr {$x + 2 * $stripe_width + $stripe_spacing + 0.1}]]
    lappend excluded -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks {*}$excluded

# taps and grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels' row pieces would hold no cell, so they go with their taps.
proc in_channel {box} {
    global channel_boxes
    foreach channel $channel_boxes {
        lassign $channel left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} { return 1 }
    }
    return 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && [in_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} { odb::dbRow_destroy $row }
}
puts "taps: $removed removed from the channels"

# Groups of cells that must stand next to a partition. A cell joins a group with the driver of
# every net whose loads all joined already, back to the first register, so the walk takes the
# gates that serve those cells alone and stops at shared nets, ports and partition pins.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc claim_fanin {inst} {
    global claimed
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || [dict exists $claimed $driver] || [[$driver getMaster] isBlock]} continue
        set shared 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $claimed [$load getInst]]} { set shared 1 }
        }
        if {$shared} continue
        dict set claimed $driver [dict get $claimed $inst]
        claim_fanin $driver
    }
}

proc claim {inst group} {
    global claimed
    if {$inst eq "NULL" || [dict exists $claimed $inst]} return
    dict set claimed $inst $group
    claim_fanin $inst
}

proc fence {name box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    return [odb::dbGroup_create $region $name]
}

# Each channel's cell input path (the tready register with the gates into it, the clamp of the
# partition's tready, the port's inverter and the gate that forwards a transfer) stays in the
# always-on strip over its own partition, between its pins and the partition's outer edge.
set claimed {}
set die_top [expr {$north_row + $partition_height + $strip}]
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    set partition [$block findInst u_chan$channel_index]
    set group input_path_$channel_index
    claim [driver_of [[$partition findITerm cell_tvalid] getNet]] $group
    claim [driver_of [[$block findBTerm cell_in${channel_index}_tready] getNet]] $group
    foreach load [[[$partition findITerm cell_tready] getNet] getITerms] {
        if {[$load isInputSignal]} { claim [$load getInst] $group }
    }
}

# Each partition's clamps, with its clamp register and the gates between them, lie along its
# inner edge, where the pins that they take are.
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    set partition [$block findInst u_chan$channel_index]
    set group clamps_$channel_index
    foreach pin [$partition getITerms] {
        if {![$pin isOutputSignal] || [[$pin getMTerm] getName] eq "cell_tready"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal]} { claim [$load getInst] $group }
        }
    }
}

# The clamps stay the AND gates of the isolation strategy: repair may not rebuild them into the
# logic behind them, which would also take them out of their group. The scan clamps, which
# drive scan_out ports alone, stay free, because repair leaves the net from a kept cell to a
# port unbuffered.
set clamps 0
foreach inst [dict keys $claimed] {
    if {[[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_R" || ![string match {g_edge*u_clamp*} [$inst getName]]} continue
    if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
    $inst setDoNotTouch 1
    incr clamps
}

# fences: the strip over each partition, and a band of 20 rows along its inner edge
set fence_depth 5.4
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    set box [[$block findInst u_chan$channel_index] getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$channel_index < 4} {
        set strip_box [list $left [expr {$north_row + $partition_height}] $right $die_top]
        set edge_box [list $left [expr {$north_row - $fence_depth}] $right $north_row]
    } else {
        set strip_box [list $left 0 $right $south_row]
        set edge_box [list $left $spine_bottom $right [expr {$spine_bottom + $fence_depth}]]
    }
    set groups [dict create input_path_$channel_index [fence input_path_$channel_index $strip_box] \
        clamps_$channel_index [fence clamps_$channel_index $edge_box]]
    dict for {name group} $groups {
        set count 0
        dict for {inst member} $claimed {
            if {$member eq $name} {
                $group addInst $inst
                incr count
            }
        }
        puts "group $name: $count cells"
    }
}
puts "clamps: $clamps kept as written"

source flow/niamey/pdn.tcl
check_supplies

save_stage $level floorplan
