# The block flat for timing: the top's netlist with the routed partition in each of its
# eight places, linked from Liberty alone, each level with its own parasitics.
# FLAT_TOP_NETLIST and FLAT_TOP_SPEF name the top's files (CORNER in the SPEF's name
# stands for the corner), and FLAT_ESTIMATE is 1 while they come from placement.
# FLAT_CHAN_NETLIST may name another netlist of the partition.
source flow/lib/platform.tcl
source flow/lib/checks.tcl

set chan_folder build/flow/niamey_chan
set chan_netlist [expr {[info exists env(FLAT_CHAN_NETLIST)] ? $env(FLAT_CHAN_NETLIST) : "$chan_folder/final.v"}]
set partition_count 8
set estimate [expr {[info exists env(FLAT_ESTIMATE)] && $env(FLAT_ESTIMATE)}]

proc require_file {file} {
    if {![file readable $file]} { error "missing $file" }
    return $file
}

proc read_flat_design {corner} {
    global env platform chan_folder chan_netlist partition_count estimate
    set top_netlist [require_file $env(FLAT_TOP_NETLIST)]
    set top_spef [require_file [string map [list CORNER $corner] $env(FLAT_TOP_SPEF)]]
    require_file $chan_netlist
    set chan_spef [require_file $chan_folder/final_$corner.spef]

    foreach file [standard_liberty $corner] { read_liberty $file }
    foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $platform/lib/NLDM/$macro.lib }

    # Taps, fill and decaps have no Liberty and link as empty boxes. Any other cell without
    # one would cut its paths unseen, so it stops the run.
    utl::teeStringBegin
    read_verilog $top_netlist
    read_verilog $chan_netlist
    set linked [link_design niamey]
    set log [utl::teeStringEnd]
    set boxes [regexp -all -inline -line {^\[WARNING STA-0198\].*: (\S+) is neither} $log]
    foreach {line master} $boxes {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { error "no model for $master: $line" }
    }

    set partitions [get_cells -quiet -filter "ref_name == niamey_chan" *]
    if {[llength $partitions] != $partition_count} {
        error "[llength $partitions] partitions in $top_netlist, not $partition_count"
    }
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $chan_spef
    }
    check_annotation
    puts "flat: top $top_netlist with $top_spef[expr {$estimate ? { (placement estimate)} : {}}]"
    puts "flat: [llength $partitions] partitions $chan_netlist with $chan_spef"
    return $partitions
}

# A driver without parasitics is a fault when its net has a load. Outputs left open
# and unused inputs have none. The placement estimate leaves out the top's clock and
# tie nets, which are counted and named only.
proc check_annotation {} {
    global estimate
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "no parasitic annotation summary:\n$text"
    }
    set missing {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        lappend missing $name
    }
    set inside [lsearch -all -inline -regexp $missing {^u_chan\d+/}]
    set top [lsearch -all -inline -regexp -not $missing {^u_chan\d+/}]
    puts "flat: $count drivers without parasitics, [llength $missing] of them with loads\
        ([llength $inside] in partitions, [llength $top] in the top)"
    if {[llength $inside] || ([llength $top] && !$estimate)} {
        error "drivers with loads but no parasitics: [join [lrange [concat $inside $top] 0 9] {, }]"
    }
    if {[llength $top]} {
        puts "flat: estimate without parasitics on [join [lrange $top 0 4] {, }] and [expr {[llength $top] - 5}] more"
    }
}

# every leaf pin that a net reaches, through the partitions' ports
proc net_leaves {net} {
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {![llength $inner]} { error "no net inside [get_full_name $pin]" }
            foreach leaf [get_pins -quiet -of_objects $inner] {
                if {[get_property $leaf direction] eq "input"} { lappend leaves $leaf }
            }
        } elseif {[get_property $pin direction] eq "input"} {
            lappend leaves $pin
        }
    }
    return $leaves
}

proc is_register_clock_pin {pin} {
    get_property $pin is_register_clock
}

# The top's tree exists when the clock port drives no register clock pin itself.
proc top_tree_built {} {
    foreach leaf [net_leaves [get_nets -of_objects [get_ports clk]]] {
        if {[is_register_clock_pin $leaf]} { return 0 }
    }
    return 1
}

# rising-edge clock arrival at a pin, midway between early and late; empty when no clock
# reaches it
proc pin_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

proc unclocked_registers {} {
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {[pin_arrival $pin] eq ""} { lappend unclocked [get_full_name $pin] }
    }
    return $unclocked
}

# Before the top's tree is built, its clock nets are taken as a balanced tree. Each
# partition's root buffer gets the clock at once. Every other clock pin in the top gets it
# after the mean latency of a partition's registers below its root, at the slew that the
# partition's tree keeps, and its clock gates pass it on at once. The top's registers are
# then clocked as its tree will be built to clock them, and the trunk from the corner pin
# is left out.
proc stand_in_tree {slew} {
    set partition_roots {}
    set top_sinks {}
    set gates {}
    foreach leaf [net_leaves [get_nets -of_objects [get_ports clk]]] {
        if {[regexp {^u_chan\d+/} [get_full_name $leaf]]} {
            lappend partition_roots $leaf
        } else {
            lappend top_sinks $leaf
        }
    }
    set_assigned_transition $slew [concat $partition_roots $top_sinks]
    set_assigned_delay -net -from [get_ports clk] -to [concat $partition_roots $top_sinks] 0

    # gated branches, nested ones too
    set todo [lsearch -all -inline -regexp [lmap pin $top_sinks { get_full_name $pin }] {/CLK$}]
    while {[llength $todo]} {
        set todo [lassign $todo name]
        set instance [string range $name 0 end-4]
        if {![string match ICG* [get_property [get_cells $instance] ref_name]]} continue
        set gated [get_pins $instance/GCLK]
        set loads [net_leaves [get_nets -of_objects $gated]]
        set_assigned_delay -cell -from [get_pins $name] -to $gated 0
        set_assigned_delay -net -from $gated -to $loads 0
        set_assigned_transition $slew $loads
        lappend gates $instance
        lappend todo {*}[lsearch -all -inline -regexp [lmap pin $loads { get_full_name $pin }] {/CLK$}]
    }

    create_clock -name clk -period 941 [get_ports clk]
    set_propagated_clock [all_clocks]
    set root [lindex $partition_roots 0]
    set partition [lindex [split [get_full_name $root] /] 0]
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $partition/* [get_full_name $pin]]} { lappend times {*}[pin_arrival $pin] }
    }
    set latency [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [pin_arrival $root]}]
    set_assigned_delay -net -from [get_ports clk] -to $top_sinks $latency
    puts [format "flat: no tree in the top; its %d clock pins and %d gates take %.1f ps, the mean latency in %s, at %.0f ps slew" \
        [llength $top_sinks] [llength $gates] $latency $partition $slew]
    return $latency
}
