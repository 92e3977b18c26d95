# Holds a placed level and the flow's settings to the floorplan and scan targets.
# FLOW_LEVEL names the level; FLOW_CHECK_DEF may name another DEF of it to judge, and
# FLOORPLAN_UTILISATION_TOLERANCE may tighten the level's tolerance for the check's bad case.
# Exits 1 on any failure, and prints one line for each.
set level $env(FLOW_LEVEL)
set def [expr {[info exists env(FLOW_CHECK_DEF)] ? $env(FLOW_CHECK_DEF) : "build/flow/$level/place.def"}]
set platform $env(FLOW_HOME)/platforms/asap7
set failures 0
set passes 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    global passes
    puts "pass $text"
    incr passes
}

proc um {value} { ord::dbu_to_microns $value }

# the limits' routing layers, from the locked file
proc limit_layer {level key} {
    set file [open signoff/$level.limits.toml]
    set text [read $file]
    close $file
    if {![regexp "\\\[routing\\\]\[^\\\[\]*\n$key = \"(M\[0-9\])\"" $text -> layer]} {
        error "no $key under \[routing\] in signoff/$level.limits.toml"
    }
    return $layer
}

proc layer_number {name} { string range $name 1 end }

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
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

source flow/$level/setup.tcl

# tolerance of the bad case
if {[info exists env(FLOORPLAN_UTILISATION_TOLERANCE)]} {
    set utilisation_tolerance $env(FLOORPLAN_UTILISATION_TOLERANCE)
}

# routing layers of the flow against the limits
set top_layer [limit_layer $level top_layer]
if {$signal_top eq $top_layer} {
    pass "signal routing ends on $signal_top, as the limits' top layer"
} else {
    fail "the flow routes signals to $signal_top, the limits say $top_layer"
}
foreach bterm [$block getBTerms] {
    set kind [[$bterm getNet] getSigType]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind in {POWER GROUND}} {
                if {$level eq "niamey_chan" && $layer ne "M6"} {
                    fail "supply pin [$bterm getName] on $layer, not M6"
                }
            } elseif {[layer_number $layer] > [layer_number $top_layer]} {
                fail "pin [$bterm getName] on $layer, above $top_layer"
            }
        }
    }
}

# placement is complete and legal in outline
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail "$unplaced instances are not placed" } else { pass "every instance is placed" }

# pin sides
proc pin_side {bterm} {
    global die_width die_height
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set gaps [list [list west $x] [list east [expr {$die_width - $x}]] [list south $y] [list north [expr {$die_height - $y}]]]
    return [list [lindex [lsort -real -index 1 $gaps] 0 0] $x $y]
}

proc expect_side {bterm sides {span {}}} {
    lassign [pin_side $bterm] side x y
    if {$side ni $sides} {
        fail "pin [$bterm getName] on the $side edge, expected [join $sides { or }]"
        return 0
    }
    if {[llength $span]} {
        lassign $span low high
        if {$x < $low || $x > $high} {
            fail "pin [$bterm getName] at x $x um, outside its partition's span $low to $high"
            return 0
        }
    }
    return 1
}

set pins_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {$level eq "niamey_chan"} {
        set sides [expr {[string match cell_t* $name] ? "north" : "south"}]
        set pins_ok [expr {[expect_side $bterm $sides] && $pins_ok}]
    } else {
        if {[regexp {^cell_in([0-7])_} $name -> channel]} {
            set inst [$block findInst u_chan$channel]
            set box [$inst getBBox]
            set side [expr {$channel < 4 ? "north" : "south"}]
            set pins_ok [expr {[expect_side $bterm $side [list [um [$box xMin]] [um [$box xMax]]]] && $pins_ok}]
        } elseif {[string match res_out* $name]} {
            set pins_ok [expr {[expect_side $bterm east] && $pins_ok}]
        } elseif {$name eq "clk"} {
            lassign [pin_side $bterm] side x y
            if {$side ni {west south} || $x > $clock_corner || $y > $clock_corner} {
                fail "clk at $x, $y um, not within $clock_corner um of the southwest corner"
                set pins_ok 0
            }
        } else {
            set pins_ok [expr {[expect_side $bterm west] && $pins_ok}]
        }
    }
}
if {$pins_ok} { pass "every pin is on its side" }

# macros: orientation, pin edges facing logic, keep-outs
# room in front of an SRAM's pin edge, to the outline or the next macro
proc facing_room {inst} {
    global block die_width die_height
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 - MX { set side west }
        MY - R180 { set side east }
        R90 - MYR90 { set side south }
        default { set side north }
    }
    switch $side {
        west { set edge [$box xMin]; set room [um $edge] }
        east { set edge [$box xMax]; set room [expr {$die_width - [um $edge]}] }
        south { set edge [$box yMin]; set room [um $edge] }
        north { set edge [$box yMax]; set room [expr {$die_height - [um $edge]}] }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set obox [$other getBBox]
        if {$side in {west east}} {
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        } else {
            if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
        }
        switch $side {
            west { if {[$obox xMax] <= $edge} { set room [expr {min($room, [um [expr {$edge - [$obox xMax]}]])}] } }
            east { if {[$obox xMin] >= $edge} { set room [expr {min($room, [um [expr {[$obox xMin] - $edge}]])}] } }
            south { if {[$obox yMax] <= $edge} { set room [expr {min($room, [um [expr {$edge - [$obox yMax]}]])}] } }
            north { if {[$obox yMin] >= $edge} { set room [expr {min($room, [um [expr {[$obox yMin] - $edge}]])}] } }
        }
    }
    return $room
}

set macros_ok 1
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set orient [$inst getOrient]
    if {[string match fakeram* [$master getName]]} {
        if {$orient ni $sram_orients} {
            fail "[$inst getName] placed $orient, not one of $sram_orients"
            set macros_ok 0
        } elseif {[facing_room $inst] < $pin_room} {
            fail "[$inst getName] has [format %.1f [facing_room $inst]] um in front of its pins, less than $pin_room"
            set macros_ok 0
        }
    } elseif {[regexp {^u_chan([0-7])$} [$inst getName] -> channel]} {
        set expected [expr {$channel < 4 ? "R0" : "MX"}]
        if {$orient ne $expected} {
            fail "[$inst getName] placed $orient, expected $expected so that its inner edge faces the spine"
            set macros_ok 0
        }
    }
    set halo [ord::microns_to_dbu $macro_halo]
    set box [$inst getBBox]
    foreach inside [$block getInsts] {
        if {[[$inside getMaster] isBlock] || [[$inside getMaster] getType] eq "CORE_WELLTAP"} continue
        set cell [$inside getBBox]
        if {[$cell xMax] > [$box xMin] - $halo + 1 && [$cell xMin] < [$box xMax] + $halo - 1 &&
            [$cell yMax] > [$box yMin] - $halo + 1 && [$cell yMin] < [$box yMax] + $halo - 1} {
            fail "[$inside getName] inside the keep-out of [$inst getName]"
            set macros_ok 0
            break
        }
    }
}
if {$macros_ok} { pass "macros upright, facing their logic, keep-outs clear" }

# utilisation of the partition: cells, taps and macros over the core
if {$level eq "niamey_chan"} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set used [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($used - 100.0 * $utilisation) <= $utilisation_tolerance} {
        pass "utilisation [format %.1f $used]%, target [expr {100 * $utilisation}]%"
    } else {
        fail "utilisation [format %.1f $used]%, more than $utilisation_tolerance points from [expr {100 * $utilisation}]%"
    }
}

# scan: every scan flop in a chain from scan_in to scan_out, chains balanced
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr flops }
    if {[string match DFFHQN* $name] && ![excluded [$inst getName] $scan_exclude]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    fail "[llength $plain] plain flops outside the chains, such as [lindex $plain 0]"
}
# the nets that the buffers and inverters on a net drive, which repair may have added
proc passed_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $nets
}

# the next scan input on a net, through the buffers and inverters that repair added
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "NULL" }
    foreach next [passed_nets $net] {
        set found [next_scan_input $next [expr {$depth - 1}]]
        if {$found ne "NULL"} { return $found }
    }
    return "NULL"
}

# the port that a net reaches, through buffers and inverters
proc reaches_port {net name depth} {
    if {$name in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
    if {$depth == 0} { return 0 }
    foreach next [passed_nets $net] {
        if {[reaches_port $next $name [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set last "NULL"
    while {$net ne "NULL" && $length <= $flops} {
        set flop [next_scan_input $net 32]
        if {$flop eq "NULL"} break
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$port\]" 32]} {
        fail "chain $port ends after $length flops away from scan_out\[$port\]"
    }
    lappend lengths $length
    incr chained $length
}
if {$chained != $flops} {
    fail "$chained of $flops scan flops are in chains"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains of unequal length: [join $lengths {, }]"
} else {
    pass "$scan_chains chains of [join $lengths {, }] flops, from scan_in to scan_out"
}

puts "$level: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
