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

# M2 keeps a reserve for pin access and M3 a small one, the layers above none
proc set_route_reserves {top_layer} {
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3 0.10
    set_global_routing_layer_adjustment M4-$top_layer 0.0
}

# Decap goes in the gaps first and plain filler in the rest, in every threshold flavour
# so that a gap takes its neighbours' implant.
proc fill_masters {kind} {
    set masters {}
    foreach flavour {R L SL} {
        if {$kind eq "decap"} {
            foreach size {10 6 4 2 1} {
                lappend masters DECAPx${size}_ASAP7_75t_$flavour
            }
        } else {
            lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
        }
    }
    return $masters
}

# Decap carries M1 inside, so the router's check runs again, and plain filler replaces
# it where it added markers.
proc place_fill {drc_file routed_markers} {
    set fillers [fill_masters filler]
    filler_placement [concat [fill_masters decap] $fillers]
    detailed_route -check_only -output_drc $drc_file
    if {[drc_markers $drc_file] > $routed_markers} {
        puts "fill: decap adds markers, filler alone instead"
        remove_fillers
        filler_placement $fillers
        detailed_route -check_only -output_drc $drc_file
    }
    global_connect
    check_placement
    check_supplies
    return [drc_markers $drc_file]
}

# decap, filler and marker counts after fill
proc report_fill {file markers} {
    set masters [concat [fill_masters decap] [fill_masters filler]]
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $masters} { dict incr counts $name }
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
proc begin_eco_route {top_layer} {
    set_route_reserves $top_layer
    remove_fillers
    global_route -start_incremental
}

proc end_eco_route {drc_file top_layer} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_file -top_routing_layer $top_layer
    filler_placement [concat [fill_masters decap] [fill_masters filler]]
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
