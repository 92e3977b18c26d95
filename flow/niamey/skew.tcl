source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_trunk.tcl
read_platform_corners {SS} $macros $blocks
load_stage $level route
read_extraction build/flow/$level/skew_SS.spef
read_built_constraints flow/sdc/${level}_func.sdc

# Clock skew over the flat block, on this session's own extraction, which the flat clock
# check reads too. The clock stage pads every gate to the slowest gate's insertion at
# placement, and on the routes the registers of some solver word gates came up to 20 ps
# after the partitions' latest register, 117 ps after the earliest strip register (run
# 027). Every clock gate with a register later than the partitions' latest takes SLVT twins
# of itself and of the delay buffers that only it loads; a strip with a register more than
# skew_budget before the latest takes RVT twins of its own delay buffers. Twins keep
# footprints and pins, so no wire moves. Arrivals are the mean of early and late, as the
# flat check reads them without derates. skew_budget keeps 15 ps of the specification's
# 100 ps for the flat check, which reads the partitions' own registers where this session
# reads their views.
proc partitions_latest {} {
    set latest -inf
    foreach pin [get_pins u_chan*/clk] {
        lassign [block_insertion build/flow/niamey_chan/views/niamey_chan_SS.lib [pin_slew $pin SS]] inside_early inside_late
        set latest [expr {max($latest, [pin_arrival $pin SS] + $inside_late / 1.05)}]
    }
    return $latest
}
proc top_register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "niamey_chan"} continue
        lappend arrivals [list [pin_arrival $pin SS] [get_full_name $pin]]
    }
    lsort -real -index 0 $arrivals
}
proc twin_of {inst flavour} {
    set cell [get_name [get_property $inst liberty_cell]]
    if {![regsub {_(R|L|SL)$} $cell _$flavour twin] || $twin eq $cell} { return "" }
    if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
    return $twin
}
proc swap_twin {inst flavour} {
    set twin [twin_of $inst $flavour]
    if {$twin eq ""} { return 0 }
    unset_dont_touch $inst
    replace_cell $inst $twin
    set_dont_touch $inst
    return 1
}
# the cell that drives a pin's net, or nothing
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return "" }
    get_property $driver instance
}
proc input_of {inst} {
    lindex [get_pins -of_objects $inst -filter "direction == input"] 0
}
# the delay buffers right above a cell, named by the pattern, each loading only the next
proc delay_chain {inst pattern} {
    set chain {}
    while {1} {
        set driver [clock_driver [input_of $inst]]
        if {$driver eq "" || ![string match $pattern [get_full_name $driver]]} break
        set output [get_pins -of_objects $driver -filter "direction == output"]
        if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}
# the clock gate or the strip root above a register: up the tree's own buffers
proc clock_cell_above {pin kind} {
    set inst [clock_driver $pin]
    while {$inst ne ""} {
        set name [get_full_name $inst]
        if {$kind eq "gate" && [string match ICG* [get_property $inst ref_name]]} { return $inst }
        if {$kind eq "strip" && [regexp {^clock_(north|south)_\d+$} $name]} { return $inst }
        if {![string match clkbuf_* $name] && ![string match clock_* $name]} break
        set inst [clock_driver [input_of $inst]]
    }
    return ""
}
set skew_budget 85.0
set partitions [partitions_latest]
set arrivals [top_register_arrivals]
puts [format "skew: clock at SS, top registers %.1f to %.1f ps, partitions' latest %.1f ps" \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] $partitions]
set late_gates {}
foreach entry [lreverse $arrivals] {
    lassign $entry time name
    if {$time <= $partitions} break
    set gate [clock_cell_above [get_pins $name] gate]
    if {$gate ne ""} { dict set late_gates [get_full_name $gate] $gate }
}
set faster 0
dict for {name gate} $late_gates {
    foreach inst [concat [list $gate] [delay_chain $gate *clock_gate_delay*]] {
        incr faster [swap_twin $inst SL]
    }
}
set arrivals [top_register_arrivals]
set floor [expr {max([lindex $arrivals end 0], $partitions) - $skew_budget}]
set early_strips {}
foreach entry $arrivals {
    lassign $entry time name
    if {$time >= $floor} break
    set root [clock_cell_above [get_pins $name] strip]
    if {$root ne ""} { dict set early_strips [get_full_name $root] $root }
}
set slower 0
dict for {name root} $early_strips {
    foreach inst [delay_chain $root clock_delay_*] {
        incr slower [swap_twin $inst R]
    }
}
set arrivals [top_register_arrivals]
puts [format "skew: %d gates with late registers, %d cells to SLVT; %d early strips, %d delay buffers to RVT; top registers %.1f to %.1f ps" \
    [dict size $late_gates] $faster [dict size $early_strips] $slower [lindex $arrivals 0 0] [lindex $arrivals end 0]]
save_stage $level skew
