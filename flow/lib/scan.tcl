proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Each plain rising-edge flop becomes the scan flop of its size and flavour under the
# same name; synchronisers and the other registers named in exclude stay plain.
proc swap_scan_flops {exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
        set name [$inst getName]
        if {[excluded $name $exclude]} continue
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A link between flops behind different clock gates shares only the tree above the gates,
# so its hold check reads their skew, with the derates over nearly the whole tree, and
# repair pads it. The run is cut into bands of the given length, and within a band the
# flops of one clock net follow each other, the net that ended the band before first.
# The bands keep every link short.
proc group_by_clock {entries index order band} {
    set sorted [lsort -integer $order -index $index $entries]
    set first [lindex $sorted 0 $index]
    set step [ord::microns_to_dbu $band]
    set bands [dict create]
    foreach entry $sorted {
        dict lappend bands [expr {abs([lindex $entry $index] - $first) / $step}] $entry
    }
    set ordered {}
    set net ""
    set here $first
    dict for {number members} $bands {
        set groups [dict create]
        foreach entry $members {
            dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
        }
        set nets [dict keys $groups]
        if {[dict exists $groups $net]} {
            set nets [linsert [lsearch -all -inline -not -exact $nets $net] 0 $net]
        }
        foreach net $nets {
            set run [dict get $groups $net]
            if {abs($here - [lindex $run end $index]) < abs($here - [lindex $run 0 $index])} {
                set run [lreverse $run]
            }
            lappend ordered {*}$run
            set here [lindex $ordered end $index]
        }
    }
    return $ordered
}

# Chains are cut from the flops sorted by x into strips of equal count. Each chain runs
# away from the scan pins' edge in the strip's first half and back in its second, so both
# of its ends lie near that edge. The last flop drives scan_out in place of the tie.
proc stitch_scan_chains {first count edge {band 20.0}} {
    set block [ord::get_db_block]
    set axis [expr {$edge in {bottom top} ? 0 : 1}]
    set across [expr {1 - $axis}]
    set outward [expr {$edge in {bottom left} ? "-increasing" : "-decreasing"}]
    set placed {}
    foreach inst [scan_flops] {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set total [llength $placed]
    set placed [lsort -integer -index [expr {$axis + 1}] $placed]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $from $to]
        set half [expr {[llength $strip] / 2}]
        set away [group_by_clock [lrange $strip 0 [expr {$half - 1}]] [expr {$across + 1}] $outward $band]
        set back [lreverse [group_by_clock [lrange $strip $half end] [expr {$across + 1}] $outward $band]]
        set port [expr {$first + $chain}]
        set previous [port_net $block "scan_in\[$port\]"]
        foreach entry [concat $away $back] {
            set inst [lindex $entry 0]
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [output_net $block $inst QN]
        }
        set out [$block findBTerm "scan_out\[$port\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        lappend lengths [llength [concat $away $back]]
    }
    puts "scan: chains of [join $lengths {, }] flops"
    return $lengths
}

# the chain order as the stitch left it, for the shift simulation and the checks
proc write_scan_chains {file first count} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out "chain\tposition\tinstance"
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {$first + $chain}]
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set position 0
        set seen {}
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    set inst [$iterm getInst]
                    if {[dict exists $seen [$inst getName]]} break
                    dict set seen [$inst getName] 1
                    puts $out "$port\t$position\t[$inst getName]"
                    incr position
                    set next [[$inst findITerm QN] getNet]
                }
            }
            set net $next
        }
    }
    close $out
}
