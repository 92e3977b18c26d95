# VIEW_SIDE names the session's side: flat times the routed block flat under the constraints
# that the view was written with and records every port arc in VIEW_OUT/flat_CORNER.tsv;
# view times the top's Liberty (VIEW_LIBERTY) as one cell in the same conditions and holds
# each arc to that record within VIEW_BOUND ps. VIEW_CORNER names the corner and
# VIEW_NETLIST the top's netlist, whose ports the view's cell is wired to.
set side $env(VIEW_SIDE)
set corner $env(VIEW_CORNER)
set out $env(VIEW_OUT)
set netlist $env(VIEW_NETLIST)
set reference [expr {[info exists env(VIEW_REFERENCE)] ? $env(VIEW_REFERENCE) : "$out/flat_$corner.tsv"}]
set bound [expr {[info exists env(VIEW_BOUND)] ? double($env(VIEW_BOUND)) : 8.0}]
file mkdir $out

# Clock slew, data slew (ps) and output load (fF) of each comparison: the view's own
# conditions with the constraints' 10 fF, and one between the tables' points.
set conditions {{0 0 10} {40 40 40}}

# Each arc is timed from the clock's edge at the clk pin, with every input 0 ps after it
# and no uncertainty, as an integrator's timer reads the view's cell.
proc zero_port_delays {} {
    set inputs [get_ports -filter "direction == input && name != clk"]
    foreach clock [all_clocks] {
        catch {unset_input_delay -clock [get_name $clock] $inputs}
    }
    set_input_delay 0 -clock clk $inputs
    catch {unset_clock_uncertainty [all_clocks]}
    return $inputs
}

proc time_or_none {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    format %.3f $value
}

# setup and hold from the slack at each input, clock to output from the arrival at each
# output, rising and falling
proc measure_inputs {handle period} {
    global conditions
    set inputs [get_ports -filter "direction == input && name != clk"]
    foreach condition $conditions {
        lassign $condition clock_slew data_slew load
        set_input_transition $clock_slew [get_ports clk]
        set_input_transition $data_slew $inputs
        set_load $load [get_ports -filter "direction == output"]
        foreach port $inputs {
            set row {}
            foreach property {slack_max_rise slack_max_fall} {
                set slack [time_or_none [get_property $port $property]]
                lappend row [expr {$slack eq "none" ? "none" : [format %.3f [expr {$period - $slack}]]}]
            }
            foreach property {slack_min_rise slack_min_fall} {
                set slack [time_or_none [get_property $port $property]]
                lappend row [expr {$slack eq "none" ? "none" : [format %.3f [expr {-$slack}]]}]
            }
            puts $handle [join [list [get_full_name $port] [join $condition /] setup {*}[lrange $row 0 1]] \t]
            puts $handle [join [list [get_full_name $port] [join $condition /] hold {*}[lrange $row 2 3]] \t]
        }
    }
}
proc measure_outputs {handle} {
    global conditions
    set outputs [get_ports -filter "direction == output"]
    foreach condition $conditions {
        lassign $condition clock_slew data_slew load
        set_input_transition $clock_slew [get_ports clk]
        set_input_transition $data_slew [get_ports -filter "direction == input && name != clk"]
        set_load $load $outputs
        foreach port $outputs {
            set late [lmap property {arrival_max_rise arrival_max_fall} { time_or_none [get_property $port $property] }]
            set early [lmap property {arrival_min_rise arrival_min_fall} { time_or_none [get_property $port $property] }]
            puts $handle [join [list [get_full_name $port] [join $condition /] late {*}$late] \t]
            puts $handle [join [list [get_full_name $port] [join $condition /] early {*}$early] \t]
        }
    }
}

if {$side eq "flat"} {
    source flow/check/flat_design.tcl
    read_flat_design $corner
    set ::clock_tree_built 1
    read_checked_sdc flow/sdc/niamey_view.sdc
    set_propagated_clock [all_clocks]
    set table_sram [get_lib_cells */fakeram_256x64]
    set_timing_derate -early -cell_delay 0.90 $table_sram
    set_timing_derate -late -cell_delay 1.10 $table_sram
    set_timing_derate -early -cell_check 1.10 $table_sram
    set_timing_derate -late -cell_check 1.10 $table_sram

    # Liberty holds no path delay, so the view gives the asynchronous inputs a plain setup
    # to their synchronisers. The flat side drops their one-period bound to time the same check.
    unset_path_exceptions -setup -from $asynchronous_inputs
    zero_port_delays
    set period [get_property [get_clocks clk] period]

    set handle [open $out/flat_$corner.tsv w]
    puts $handle "period\t$period"
    measure_inputs $handle $period

    # The view's delay arcs are written without the on-chip derates, which a timer applies
    # to them as to any cell; its setup and hold hold the derates, which no timer adds.
    unset_timing_derate
    measure_outputs $handle
    close $handle
    puts "view timing $corner: flat arcs in $out/flat_$corner.tsv"
    exit 0
}

# the view's cell wired to a wrapper with the netlist's ports
set handle [open $netlist]
set ports {}
set declarations {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $handle
if {![llength $ports]} { error "$netlist: no ports" }
set wrapper $out/niamey_view_$corner.v
set handle [open $wrapper w]
puts $handle "// generated by flow/check/view_timing.tcl from $netlist"
puts $handle "module niamey_view ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  niamey u_view ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle

if {![file readable $reference]} { error "missing $reference" }
set handle [open $reference]
lassign [split [gets $handle] \t] word period
if {$word ne "period"} { error "$reference: no period" }
set flat {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] port condition arc rise fall
    dict set flat [list $port $condition $arc] [list $rise $fall]
}
close $handle

read_liberty $env(VIEW_LIBERTY)
read_verilog $wrapper
link_design niamey_view
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
zero_port_delays
set handle [open $out/view_$corner.tsv w]
measure_inputs $handle $period
measure_outputs $handle
close $handle

# Differences are the view's time less the flat one. Setup and the late clock to output are
# pessimistic in the view when positive, hold and the early clock to output when negative.
set handle [open $out/view_$corner.tsv]
set faults {}
set compared 0
set worst [dict create setup {0 {}} hold {0 {}} late {0 {}} early {0 {}}]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] port condition arc rise fall
    set key [list $port $condition $arc]
    if {![dict exists $flat $key]} {
        lappend faults "$port $arc at $condition: no flat arc"
        continue
    }
    foreach edge {rise fall} view [list $rise $fall] other [dict get $flat $key] {
        if {$view eq "none" || $other eq "none"} {
            if {$view ne $other} { lappend faults "$port $arc $edge at $condition: view $view, flat $other" }
            continue
        }
        incr compared
        set difference [expr {$view - $other}]
        if {abs($difference) > abs([lindex [dict get $worst $arc] 0])} {
            dict set worst $arc [list $difference "$port $edge at $condition"]
        }
        if {abs($difference) > $bound} {
            lappend faults [format "%s %s %s at %s: view %.1f ps, flat %.1f ps, %+.1f ps over %.1f ps" \
                $port $arc $edge $condition $view $other $difference $bound]
        }
    }
    dict unset flat $key
}
close $handle
foreach key [dict keys $flat] {
    lappend faults "[lindex $key 0] [lindex $key 2] at [lindex $key 1]: no arc in the view"
}

set verdict [expr {[llength $faults] || !$compared ? "FAIL" : "PASS"}]
set lines [list "view timing $corner: $env(VIEW_LIBERTY) against flat timing, $compared arcs within $bound ps: $verdict"]
dict for {arc entry} $worst {
    lassign $entry difference where
    lappend lines [format "  %-6s worst %+6.2f ps  %s" $arc $difference $where]
}
foreach fault [lrange $faults 0 19] {
    lappend lines "FAIL $fault"
}
if {[llength $faults] > 20} { lappend lines "and [expr {[llength $faults] - 20}] more faults" }
set handle [open $out/views_$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$verdict ne "PASS"} { exit 1 }
