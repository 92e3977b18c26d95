# tclsh tests/upf/names.tcl UPF MODULE RTL
# Every instance and port named in UPF's -elements lists and every -isolation_signal must
# exist in the RTL under RTL/*/*.sv, counted from MODULE, the scope of the file. Exits 1
# on the first run that finds a missing name or no name at all.
lassign $argv upf scope rtl

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# the outer index range of a declaration, or {} when it is not numeric
proc outer_range {dimensions} {
    if {[regexp {^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]} $dimensions -> high low]} {
        return [list [expr {min($high, $low)}] [expr {max($high, $low)}]]
    }
    return {}
}

# modules with their ports, variables and instances
set modules [dict create]
foreach file [lsort [glob -nocomplain $rtl/*/*.sv]] {
    set text [regsub -all -line {//.*$} [read_text $file] ""]
    foreach body [split [regsub -all {\mendmodule\M} $text \x01] \x01] {
        if {![regexp {\mmodule\s+(\w+)} $body -> name]} continue
        set ports [dict create]
        foreach {all direction dimensions port} [regexp -all -inline \
                {\m(input|output|inout)\s+(?:logic|wire)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)} $body] {
            dict set ports $port [list $direction [outer_range $dimensions]]
        }
        set variables [dict create]
        foreach {all dimensions names} [regexp -all -inline -line \
                {^\s*(?:logic|wire|reg)\s+(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+(?:\s*,\s*\w+)*)\s*;} $body] {
            foreach variable [split [string map {" " ""} $names] ,] {
                dict set variables $variable [outer_range $dimensions]
            }
        }
        dict set modules $name [dict create ports $ports variables $variables body $body]
    }
}
if {![dict exists $modules $scope]} { error "$rtl: no module $scope" }

# instances of known modules, also after a parameter list over several lines
dict for {name module} $modules {
    set instances [dict create]
    set pending ""
    foreach line [split [dict get $module body] \n] {
        if {[regexp {^\s*(\w+)\s+(\w+)\s*\(} $line -> type instance] && [dict exists $modules $type]} {
            dict set instances $instance $type
        } elseif {[regexp {^\s*(\w+)\s*#\s*\(} $line -> type] && [dict exists $modules $type]} {
            set pending $type
        } elseif {$pending ne "" && [regexp {^\s*\)\s*(\w+)\s*\(} $line -> instance]} {
            dict set instances $instance $pending
            set pending ""
        }
    }
    dict set modules $name instances $instances
}

# names in the UPF, comments and line continuations taken out
set text [regsub -all -line {#.*$} [read_text $upf] ""]
set text [string map [list \\\n " "] $text]
set names {}
foreach {all list} [regexp -all -inline {\-elements\s+\{([^\}]*)\}} $text] {
    foreach element $list { lappend names [list element $element] }
}
foreach {all signal} [regexp -all -inline {\-isolation_signal\s+\{?([^\s\}]+)\}?} $text] {
    lappend names [list signal $signal]
}
if {![llength $names]} { error "$upf: no instance, port or signal named" }

set faults {}
foreach entry $names {
    lassign $entry kind name
    set module [dict get $modules $scope]
    if {$kind eq "signal"} {
        if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index]} {
            lappend faults "$name: not a signal name"
            continue
        }
        if {[dict exists $module variables $base]} {
            set range [dict get $module variables $base]
        } elseif {[dict exists $module ports $base]} {
            set range [lindex [dict get $module ports $base] 1]
        } else {
            lappend faults "$name: no variable or port $base in $scope"
            continue
        }
        if {$index ne "" && [llength $range] && ($index < [lindex $range 0] || $index > [lindex $range 1])} {
            lappend faults "$name: index outside \[[lindex $range 1]:[lindex $range 0]\] of $base in $scope"
        }
        continue
    }
    set path [split $name /]
    set where $scope
    foreach part [lrange $path 0 end-1] {
        if {![dict exists $module instances $part]} {
            lappend faults "$name: no instance $part in $where"
            set module {}
            break
        }
        set where [dict get $module instances $part]
        set module [dict get $modules $where]
    }
    if {$module eq {}} continue
    set last [lindex $path end]
    if {[llength $path] == 1} {
        if {![dict exists $module instances $last]} { lappend faults "$name: no instance $last in $where" }
    } elseif {![dict exists $module ports $last]} {
        lappend faults "$name: no port $last in $where"
    }
}

if {[llength $faults]} {
    puts [join $faults \n]
    puts "upf names: [llength $names] named, [llength $faults] missing in $upf"
    exit 1
}
puts "upf names: [llength $names] named, none missing in $upf"
