set level niamey
set macros {fakeram_256x128}
set blocks {niamey_chan}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# Nets between the always-on strips and the spine cross a partition, where only M7 runs
# north to south and no repeater can stand. Every session that estimates wires routes them on
# the top two signal layers, which placement would otherwise take at the average of all
# layers. A placed cell is in a strip when it lies beyond the partition rows, and an unplaced
# one when it is in a channel's input path group.
rename read_wire_values read_platform_wire_values
proc read_wire_values {} {
    read_platform_wire_values
    set block [ord::get_db_block]
    set low inf
    set high -inf
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set low [expr {min($low, [[$inst getBBox] yMin])}]
        set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
    set side {}
    set strip_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst isPlaced]} {
            set y [lindex [centre $inst] 1]
            set in_strip [expr {$y < $low || $y > $high}]
        } else {
            set group [$inst getGroup]
            set in_strip [expr {$group ne "NULL" && [string match input_path_* [$group getName]]}]
        }
        dict set side $inst $in_strip
        if {$in_strip} { lappend strip_cells $inst }
    }
    set crossing {}
    foreach inst $strip_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[dict exists $crossing [$net getName]]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[dict exists $side $cell] && ![dict get $side $cell]} {
                    dict set crossing [$net getName] 1
                    break
                }
            }
        }
    }
    if {[dict size $crossing]} {
        set_net_routing -layers M6-M7 [dict keys $crossing]
    }
    puts "wires: [dict size $crossing] nets across the partitions on M6 and M7"
}

# floorplan
set west_column 50.0
set spine 50.0
set strip 8.0
set channel 12.0
set east_channel 12.0
set grid_step 0.192
set macro_halo 2.0
set tap_distance 25
set pin_room 10.0
set clock_corner 50.0

# scan: the top's own chains; synchronisers and the power sequencer stay out
set scan_first 32
set scan_chains 4
set scan_exclude {u_power/* *_sync/*}

# placement
set signal_top M7
set place_density 0.60

# checks: the power store stands upright in the west column
set sram_orients {R0}
