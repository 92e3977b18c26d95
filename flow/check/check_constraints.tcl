# FLOW_LEVEL, FLOW_STAGE and FLOW_MODE name the saved design and the mode whose
# constraints it is held to. Exits 1 where a constraint matches nothing, or where an
# endpoint, input or output is left untimed, a register unclocked or a loop uncut, except
# for what sign-off accepts: an asynchronous port bounded by set_max_delay with its hold
# cut, and in a mode that holds scan_en at 0, a scan input reached from scan_in alone.
set level $env(FLOW_LEVEL)
set stage $env(FLOW_STAGE)
set mode $env(FLOW_MODE)
source flow/$level/setup.tcl
read_platform SS $macros [expr {[info exists blocks] ? $blocks : {}}]
load_stage $level $stage
read_checked_sdc flow/sdc/${level}_$mode.sdc

utl::teeStringBegin
set clean [check_setup -verbose]
set log [utl::teeStringEnd]

# check_setup's findings by kind, each with the objects it lists
set findings {}
set kind ""
foreach line [split $log \n] {
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*?)\.?$} $line -> kind]} {
        dict set findings $kind {}
    } elseif {$kind ne "" && [regexp {^  (\S.*)$} $line -> name]} {
        dict lappend findings $kind $name
    } else {
        set kind ""
    }
}

# Every late path from or to the object is bounded by set_max_delay, and no early path is
# checked. A port gets a probe delay on the first clock beforehand, so that a hold check that
# the constraints leave in place shows up.
proc bounded {side object} {
    set max [find_timing_paths -$side $object -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $max]} { return 0 }
    foreach path_end $max {
        if {![$path_end is_path_delay]} { return 0 }
    }
    expr {[llength [find_timing_paths -$side $object -path_delay min]] == 0}
}

set scan_held_low [expr {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "0"}]
set asynchronous {}
set faults {}
set accepted 0

# ports first, so that the endpoints behind the asynchronous inputs are known by their source
dict for {kind names} $findings {
    set side [expr {[regexp {^input ports? missing set_input_delay$} $kind] ? "from" :
        [regexp {^output ports? missing set_output_delay$} $kind] ? "to" : ""}]
    if {$side eq ""} continue
    foreach name $names {
        set port [get_ports $name]
        if {$side eq "from"} {
            set_input_delay 0 -clock [lindex [all_clocks] 0] $port
        } else {
            set_output_delay 0 -clock [lindex [all_clocks] 0] $port
        }
        if {[bounded $side $port]} {
            if {$side eq "from"} { lappend asynchronous $name }
            incr accepted
        } else {
            lappend faults "$kind: $name"
        }
    }
    dict unset findings $kind
}

dict for {kind names} $findings {
    foreach name $names {
        if {[regexp {^unconstrained endpoints?$} $kind]} {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                lappend faults "$kind: $name"
                continue
            }
            set starts [lsort -unique [get_full_name [get_fanin -to $pin -startpoints_only]]]
            set scan_input [expr {[get_property $pin lib_pin_name] eq "SI" || [string match {*/scan_in\[*\]} $name]}]
            set from_asynchronous [expr {[llength $starts] > 0}]
            set from_scan [expr {[llength $starts] > 0}]
            foreach start $starts {
                if {$start ni $asynchronous} { set from_asynchronous 0 }
                if {![string match {scan_in\[*\]} $start]} { set from_scan 0 }
            }
            if {$from_asynchronous && [bounded to $pin]} {
                incr accepted
                continue
            }
            if {$scan_held_low && $scan_input && $from_scan} {
                incr accepted
                continue
            }
        }
        lappend faults "$kind: $name"
    }
}

# a warning in a form that the reading above does not know is a gap too
set warnings [regexp -all -line {^Warning:} $log]
set known [regexp -all -line {^Warning: There (?:are|is) [0-9]+ } $log]
if {$warnings != $known} {
    lappend faults "[expr {$warnings - $known}] findings of check_setup in another form"
}

if {[llength $faults]} {
    puts [join $faults \n]
    error "$level $stage $mode: the constraints leave [llength $faults] gaps"
}
if {!$clean && $accepted == 0} {
    error "$level $stage $mode: check_setup failed with nothing that it names"
}
puts "$level $stage $mode: every constraint matched, every endpoint constrained but $accepted asynchronous or scan ends that sign-off accepts"
