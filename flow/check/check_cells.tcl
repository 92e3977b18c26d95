# Threshold flavours of a level's cells, and the partition's utilisation, from its DEF.
# FLOW_LEVEL names the level, FLOW_STAGE the flow's stage (final unless given), and
# FLOW_CHECK_DEF may name another DEF of it to judge. The counts of the flow's own DEF are
# written to CELLS_OUT/LEVEL.tsv (build/checks/cells unless given), and the top's check adds
# the eight partitions from the partition's file there. CELLS_SLVT_LIMIT may tighten the
# SLVT limit for the check's bad case. Exits 1 on any failure.
set level $env(FLOW_LEVEL)
set stage [expr {[info exists env(FLOW_STAGE)] ? $env(FLOW_STAGE) : "final"}]
set def build/flow/$level/$stage.def
set own [expr {![info exists env(FLOW_CHECK_DEF)]}]
if {!$own} { set def $env(FLOW_CHECK_DEF) }
set out [expr {[info exists env(CELLS_OUT)] ? $env(CELLS_OUT) : "build/checks/cells"}]
set platform $env(FLOW_HOME)/platforms/asap7

# the specification's limits
set slvt_limit [expr {[info exists env(CELLS_SLVT_LIMIT)] ? double($env(CELLS_SLVT_LIMIT)) : 32.0}]
set utilisation_limit 53

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc um {value} { ord::dbu_to_microns $value }

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64} {
        read_lef $platform/lef/$macro.lef
    }
    if {$level eq "niamey"} {
        read_lef build/flow/niamey_chan/views/niamey_chan.lef
    }
    read_def $def
} message]} {
    puts "FAIL cannot read $def: $message"
    exit 1
}
set block [ord::get_db_block]

# cells by flavour; taps, fill and decaps aside, macros and partitions counted apart
set counts [dict create RVT 0 LVT 0 SLVT 0]
set aside 0
set cell_area 0.0
set macro_area 0.0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {$name eq "niamey_chan"} { incr partitions }
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        if {[string match TAPCELL* $name]} { set cell_area [expr {$cell_area + $area}] }
        incr aside
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        fail "$name ([$inst getName]) has no threshold flavour"
        continue
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
}

proc share {counts} {
    set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    if {$total == 0} { return -1 }
    return [expr {100.0 * [dict get $counts SLVT] / $total}]
}

proc report_share {what counts} {
    global slvt_limit
    set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    set slvt [share $counts]
    set line [format "%s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $what $total \
        [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] $slvt]
    if {$slvt < 0} {
        fail "$what: no cells counted"
    } elseif {$slvt > $slvt_limit} {
        fail "$line, above $slvt_limit%"
    } else {
        puts "pass $line, at most $slvt_limit%"
    }
}

if {$own} {
    file mkdir $out
    set handle [open $out/$level.tsv w]
    puts $handle "level\tRVT\tLVT\tSLVT\taside"
    puts $handle "$level\t[dict get $counts RVT]\t[dict get $counts LVT]\t[dict get $counts SLVT]\t$aside"
    close $handle
}
puts "$aside taps, fill and decaps aside"
report_share $level $counts

# the whole block: the top's own cells and eight partitions
if {$level eq "niamey"} {
    if {$partitions != 8} { fail "the top holds $partitions partitions, not 8" }
    if {[catch {open $out/niamey_chan.tsv} handle]} {
        fail "no partition counts in $out/niamey_chan.tsv: run the partition's check first"
    } else {
        gets $handle
        lassign [split [gets $handle] \t] name rvt lvt slvt
        close $handle
        set whole [dict create]
        foreach {flavour count} [list RVT $rvt LVT $lvt SLVT $slvt] {
            dict set whole $flavour [expr {[dict get $counts $flavour] + $partitions * $count}]
        }
        report_share "whole block" $whole
    }
}

# utilisation of the partition: cells, taps and SRAMs over the core, to a whole percent
if {$level eq "niamey_chan"} {
    set core [$block getCoreArea]
    set used [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
    set line [format "utilisation %.1f%% (cells and taps %.1f um², SRAMs %.1f um², core %.3f x %.3f um)" \
        $used $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
    if {round($used) > $utilisation_limit} {
        fail "$line, above $utilisation_limit%"
    } else {
        puts "pass $line, $utilisation_limit% when rounded"
    }
}

if {$failures} {
    puts "cells: $failures failures"
    exit 1
}
puts "cells: pass"
