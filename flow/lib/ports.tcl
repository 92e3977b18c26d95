proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# A buffer at the pin of every signal port whose net meets other logic directly, so
# that each switching port has a buffer or an inverter first. Clock ports are left to
# the tree, whose root buffer they get.
proc buffer_bare_ports {cell} {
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
        set bare 0
        foreach iterm [$net getITerms] {
            if {![is_buffer [$iterm getInst]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set name [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
            -buffer_name port_$name -net_name port_$name
        puts "ports: buffer on [$bterm getName]"
        incr added
    }
    puts "ports: $added buffers added"
}
