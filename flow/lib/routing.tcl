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
