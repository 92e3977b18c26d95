# Takes every macro clock pin off its net and returns {instance pin net} for each, so
# that the tree builder puts no macro tree beside the registers' tree.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            if {![sta::is_clock $pin]} continue
            lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off the tree"
    return $detached
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# The buffers and inverters of the tree below a net, and those among them that drive
# register clock pins. Clock gates end the walk, so the leaves found are ungated. A delay
# buffer ahead of a gate's clock pin is no leaf: an SRAM hung beside one got a copy of that
# weak buffer and was clocked 53 ps after the top's register mean at SS.
proc ungated_leaves {net} {
    set leaves {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set below [$output getNet]
                lappend todo $below
                foreach sink [$below getITerms] {
                    set master [[$sink getInst] getMaster]
                    if {[$sink isInputSignal] && [$master isSequential] && ![$master isBlock]
                            && ![string match ICG* [$master getName]]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

# Each macro clock pin is hung on the register tree: a buffer of a leaf's kind, fed from
# that leaf's input net, drives the pin alone. Of the leaves near the pin, the one whose
# registers are clocked nearest the mean arrival at the corner is taken, so the macro
# is clocked with the registers around it.
proc attach_macro_clocks {detached corner} {
    set block [ord::get_db_block]
    set target [mean_register_arrival clk $corner]
    foreach entry $detached {
        lassign $entry inst pin root
        set leaves [ungated_leaves [$block findNet $root]]
        if {![llength $leaves]} { error "no leaf of the tree below $root" }
        set pin_box [[$inst findITerm $pin] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set near {}
        foreach leaf $leaves {
            lassign [$leaf getLocation] lx ly
            lappend near [list $leaf [expr {abs($lx - $x) + abs($ly - $y)}]]
        }
        set near [lsort -integer -index 1 $near]
        set reach [expr {[lindex $near 0 1] + [ord::microns_to_dbu 20]}]
        set chosen ""
        foreach candidate $near {
            lassign $candidate leaf distance
            if {$distance > $reach} break
            set output [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == output"]
            set gap [expr {abs([pin_arrival $output $corner] - $target)}]
            if {$chosen eq "" || $gap < $best} {
                set chosen $leaf
                set best $gap
            }
        }
        set feed ""
        foreach iterm [$chosen getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
        }
        [$inst findITerm $pin] connect $feed
        set name [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
        insert_buffer -buffer_cell [[$chosen getMaster] getName] \
            -load_pins [get_pins "[$inst getName]/$pin"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_${name} -net_name clock_${name}
        puts "clock: [$inst getName]/$pin on [$feed getName], beside [$chosen getName]"
    }
}

proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

proc mean_register_arrival {clock corner} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_macro_pin $pin]} continue
        lappend times [pin_arrival $pin $corner]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Clock arrival at every register clock pin, macros and gates apart, for each corner:
# earliest, latest, mean and spread, then the macros' and gates' own pins.
proc report_clock_arrival {file clock corners} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_macro_pin $pin]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
    set out [open $file w]
    puts $out "corner\tgroup\tpins\tearliest_ps\tlatest_ps\tmean_ps\tspread_ps"
    foreach corner $corners {
        foreach group {registers macros gates} {
            set pins [set $group]
            if {![llength $pins]} continue
            set times [lmap pin $pins { pin_arrival $pin $corner }]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $corner $group [llength $pins] $low $high $mean [expr {$high - $low}]]
        }
    }
    close $out
}

# Rising-edge arrival at a clock pin, midway between early and late. The registers of a
# generated clock count among its master's, so whichever clock reaches the pin is read.
proc pin_arrival {pin corner} {
    set text [with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}
