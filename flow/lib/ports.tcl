proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# A buffer at the pin of every signal port, unless the port's only cell is already a
# buffer or inverter within reach of the pin (output_reach for outputs, input_reach for
# inputs, in um), so that each switching port has one first and an output's slew does not
# hang on a wire inside the level. The buffers are kept through later repair. Clock ports
# are left to the tree, whose root buffer they get.
proc buffer_ports {cell {output_reach 10.0} {input_reach 10.0}} {
    set block [ord::get_db_block]
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in $sources} continue
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        if {[llength $iterms] == 1} {
            set inst [[lindex $iterms 0] getInst]
            lassign [centre $inst] inst_x inst_y
            set distance [expr {abs([ord::dbu_to_microns $inst_x] - $x) + abs([ord::dbu_to_microns $inst_y] - $y)}]
            set reach [expr {[$bterm getIoType] eq "OUTPUT" ? $output_reach : $input_reach}]
            if {[is_buffer $inst] && $distance <= $reach} {
                set_dont_touch [get_cells [$inst getName]]
                continue
            }
        }
        set name [string map {[ _ ] {}} [$bterm getName]]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] \
                -location [list $x $y] -buffer_name port_$name -net_name port_$name]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
                -buffer_name port_$name -net_name port_$name]
        }
        set_dont_touch $buffer
        incr added
    }
    puts "ports: $added buffers added"
}
