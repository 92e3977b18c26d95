# One buffer at a place, fed from a net or ahead of some load pins; returns the odb
# instance, whose name the tool extends with a number.
proc place_clock_buffer {cell location name args} {
    set inst [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name {*}$args]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives no net"
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
}

# Buffers along a path of corner points in microns, the first at the path's start and the
# rest evenly spaced over its whole length, at most step apart; each takes all loads of
# the net before it. Returns the buffers in order.
proc buffer_along {net path step cell name} {
    set lengths {}
    set total 0.0
    for {set corner 1} {$corner < [llength $path]} {incr corner} {
        lassign [lindex $path $corner-1] x0 y0
        lassign [lindex $path $corner] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $step)))}]
    set points [list [lindex $path 0]]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$total * $index / $count}]
        set corner 1
        foreach length $lengths {
            if {$distance <= $length || $corner == [llength $lengths]} break
            set distance [expr {$distance - $length}]
            incr corner
        }
        lassign [lindex $path $corner-1] x0 y0
        lassign [lindex $path $corner] x1 y1
        set share [expr {$length > 0 ? min(1.0, $distance / $length) : 1.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set buffers {}
    set index 0
    foreach point $points {
        set inst [place_clock_buffer $cell $point ${name}_$index -net [$net getName]]
        lappend buffers $inst
        set net [driven_net $inst]
        incr index
    }
    return $buffers
}

# Rising-edge insertion of a block from its clock pin, {early late} in ps, from the
# min_clock_tree_path and max_clock_tree_path tables of its timing view at the given
# input slew.
proc block_insertion {lib_file slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set result {}
    foreach kind {min max} {
        set table_pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
        if {![regexp $table_pattern $text -> template values]} {
            error "$lib_file has no ${kind}_clock_tree_path"
        }
        set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
        regexp $index_pattern $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set high [lindex $index $i]
            if {$slew <= $high} {
                set low [lindex $index $i-1]
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $slews]} { error "no slew at [get_full_name $pin] in $corner" }
    tcl::mathfunc::max {*}$slews
}

# rising-edge arrival at a clock pin, {early late}
proc pin_arrival_range {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] in $corner:\n$text"
    }
    list $early $late
}

# Clock arrival across the flat design at a corner. The top's registers (macros and gates
# apart) are read pin by pin. A block's registers are its clock pin's arrival plus the
# insertion of its view, whose tables carry the 5% derates: taken off, they give the
# block's first and last register by the mean of early and late, as the top's are
# counted. Returns group -> {pin first last mean earliest latest}, the last two derated.
proc flat_clock_arrival {clock corner blocks {derate 0.05}} {
    set groups {}
    set means {}
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_macro_pin $pin]} continue
        lassign [pin_arrival_range $pin $corner] low high
        lappend means [expr {($low + $high) / 2.0}]
        lappend early $low
        lappend late $high
    }
    dict set groups top [list {} [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
        [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    dict for {pin lib_file} $blocks {
        lassign [pin_arrival_range [get_pins $pin] $corner] low high
        set arrival [expr {($low + $high) / 2.0}]
        lassign [block_insertion $lib_file [pin_slew [get_pins $pin] $corner]] inside_early inside_late
        set first [expr {$arrival + $inside_early / (1 - $derate)}]
        set last [expr {$arrival + $inside_late / (1 + $derate)}]
        dict set groups $pin [list $arrival $first $last [expr {($first + $last) / 2}] \
            [expr {$low + $inside_early}] [expr {$high + $inside_late}]]
    }
    return $groups
}

# one line a group and corner, then the spread over all registers by mean arrival and
# the skew that the timer reads with derates
proc report_flat_clock {file clock corners blocks_of_corner} {
    set out [open $file w]
    puts $out "corner\tgroup\tpin_ps\tfirst_ps\tlast_ps\tmean_ps\tearliest_ps\tlatest_ps"
    foreach corner $corners {
        set groups [flat_clock_arrival $clock $corner [dict get $blocks_of_corner $corner]]
        set first inf
        set last -inf
        set earliest inf
        set latest -inf
        dict for {group values} $groups {
            lassign $values pin low high mean early late
            set first [expr {min($first, $low)}]
            set last [expr {max($last, $high)}]
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
            set pin [expr {$pin eq "" ? "" : [format %.1f $pin]}]
            puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $corner $group $pin $low $high $mean $early $late]
        }
        puts $out [format "%s\tall\t\t%.1f\t%.1f\tspread %.1f\t%.1f\t%.1f\tskew %.1f" $corner \
            $first $last [expr {$last - $first}] $earliest $latest [expr {$latest - $earliest}]]
    }
    close $out
}
