# gatesyn tools/synth.tcl LEVEL OUT [NAME=VALUE ..]
# LEVEL is niamey_chan or niamey; NAME=VALUE words are parameters of the level's top (LANES=3).
lassign $argv level out
set parameters [lrange $argv 2 end]
file mkdir $out
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set_thread_count $threads

# libraries: SS corner, standard cells first for the units, SRAMs last
set vts {RVT LVT SLVT}
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "niamey_chan"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
if {$level eq "niamey"} {
    read_liberty build/flow/niamey_chan/niamey_chan_SS.lib
}

# DFFHQx4 has no scan twin; the rest as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_* ICGx*DC_ASAP7_*}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "niamey_chan"} {
    read_lef $platform/lef/fakeram_256x64.lef
}
if {$level eq "niamey"} {
    read_lef build/flow/niamey_chan/niamey_chan.lef
}
flow_source $platform/setRC.tcl

# sources, from RTL_DIR where a snapshot of the RTL is to be built
set rtl [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set sources [lsort [glob $rtl/lib/*.sv]]
if {$level eq "niamey_chan"} {
    lappend sources {*}[lsort [glob $rtl/chan/*.sv]]
} else {
    lappend sources {*}[lsort [glob $rtl/chan/*.sv]] {*}[lsort [glob $rtl/top/*.sv]]
    read_rtl -blackbox niamey_chan
}
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top $level {*}$sources

# Units stay modules for the counts by unit; logic is still optimised across their borders.
set_keep_hierarchy -all -across

# Registers keep their names, polarity and count, so that equivalence and the register
# checks pair them with the RTL; the instantiated clock gate stays as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff flow/sdc/${level}_func.sdc
synthesize -effort medium -stages $out/stages

# reports
report_results > $out/synth_results.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv

# cells by unit, summed over each instance's own hierarchy
report_cell_usage > $out/synth_modules.txt
set file [open $out/synth.v]
set module ""
while {[gets $file line] >= 0} {
    if {[regexp {^module (\S+?)\(} $line -> module]} {
        dict set leaves $module 0
        dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+(\S+) (\S+) +\($} $line -> type name]} {
        dict lappend children $module [list $type [string trimleft $name \\]]
    }
}
close $file
foreach module [dict keys $children] {
    set own 0
    set subs {}
    foreach child [dict get $children $module] {
        if {[dict exists $children [lindex $child 0]]} { lappend subs $child } else { incr own }
    }
    dict set leaves $module $own
    dict set children $module $subs
}
proc total {module} {
    global leaves children
    set sum [dict get $leaves $module]
    foreach child [dict get $children $module] { incr sum [total [lindex $child 0]] }
    return $sum
}
# instances that differ only by generate index are summed on one line (g_clamp[*])
proc units {file module path depth} {
    global children
    set groups {}
    foreach child [dict get $children $module] {
        lassign $child type name
        set key [regsub -all {\[[0-9]+\]} $name {[*]}]
        dict lappend groups $key $child
    }
    foreach key [lsort [dict keys $groups]] {
        set members [dict get $groups $key]
        set sum 0
        foreach child $members { incr sum [total [lindex $child 0]] }
        set label [expr {[llength $members] > 1 ? "$path$key ([llength $members])" : "$path[lindex $members 0 1]"}]
        puts $file [format "%-52s %8d" $label $sum]
        if {$depth > 1 && [llength $members] == 1} {
            units $file [lindex $members 0 0] "$path[lindex $members 0 1]/" [expr {$depth - 1}]
        }
    }
}

set file [open $out/synth_units.txt w]
puts $file [format "%-52s %8s" unit cells]
puts $file [format "%-52s %8d" "$level (all)" [total $level]]
puts $file [format "%-52s %8d" "$level (own)" [dict get $leaves $level]]
units $file $level "" 2
close $file
