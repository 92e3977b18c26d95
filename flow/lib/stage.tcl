proc stage_path {level stage suffix} {
    return build/flow/$level/$stage.$suffix
}

proc save_stage {level stage} {
    file mkdir build/flow/$level
    write_db [stage_path $level $stage odb]
    write_def [stage_path $level $stage def]
    puts "saved $level $stage"
}

proc load_stage {level stage} {
    read_db [stage_path $level $stage odb]
}

# the flow's timing settings for a level, read once the design is in
proc read_flow_constraints {level} {
    read_checked_sdc flow/sdc/${level}_flow.sdc
    read_wire_values
}

proc report_stage {level stage} {
    sta::redirect_file_begin build/flow/$level/${stage}_report.txt
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    sta::redirect_file_end
}

# The netlist without taps, fill and decap. Those have no Liberty, so they are found
# among the database's masters.
proc write_logic_netlist {file} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $file
}
