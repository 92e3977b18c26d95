# markers in a report of the router's checker
proc drc_markers {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

proc report_antennas {file} {
    set count [check_antennas -report_file $file]
    puts "antennas: $count nets break the rules"
    return $count
}

# decap, filler and marker counts after fill
proc report_fill {file decaps fillers markers} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $decaps || $name in $fillers} { dict incr counts $name }
    }
    set out [open $file w]
    dict for {name count} $counts {
        puts $out "$name\t$count"
    }
    puts $out "markers\t$markers"
    close $out
}

# An ECO's edits go between these two: fill makes way and the global router keeps track,
# then the touched nets are routed again and the gaps filled.
proc begin_eco_route {} {
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3 0.10
    set_global_routing_layer_adjustment M4-M7 0.0
    remove_fillers
    global_route -start_incremental
}

proc end_eco_route {drc_file top_layer} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_file -top_routing_layer $top_layer
    set cells {}
    foreach flavour {R L SL} {
        foreach size {10 6 4 2 1} {
            lappend cells DECAPx${size}_ASAP7_75t_$flavour
        }
    }
    foreach flavour {R L SL} {
        lappend cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $cells
    global_connect
    check_placement
    check_supplies
}

# Extraction read back from its SPEF: a single-corner session times with the parasitics
# only once they are read.
proc read_extraction {file} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
}
