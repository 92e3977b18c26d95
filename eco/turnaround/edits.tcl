# Netlist edits on a routed database: new cells, the released nets they join, and the
# lists that the later steps and the record read.
set ::eco_added {}
set ::eco_touched {}
set ::eco_released [dict create]
set ::eco_released_nets [dict create]

proc note_released {} {
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_released [plain [$inst getName]] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set ::eco_released_nets [$net getName] 1
    }
}

proc is_released {inst} {
    dict exists $::eco_released [plain [$inst getName]]
}

proc is_released_net {net} {
    dict exists $::eco_released_nets [$net getName]
}

# Names are compared without escapes: the timer escapes brackets that the database may
# keep plain.
proc plain {name} {
    string map {\\ ""} $name
}

proc is_added_name {name} {
    expr {$name ne "" && ![dict exists $::eco_released [plain $name]]}
}

# the ECO's own cells, by name, so that a later stage tells them from the released ones
proc write_added {file} {
    set handle [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_released $inst]} { puts $handle [$inst getName] }
    }
    close $handle
}

proc read_added {file} {
    set handle [open $file]
    set added [dict create]
    foreach name [split [string trim [read $handle]] \n] {
        dict set added $name 1
    }
    close $handle
    set ::eco_released [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $added [$inst getName]]} { dict set ::eco_released [plain [$inst getName]] 1 }
    }
}

# {master name {pin net ..}} for each cell of a flat gate-level netlist
proc read_gate_netlist {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cells {}
    foreach {whole master name body} [regexp -all -inline {\n  ([A-Za-z0-9_]+) +(\\\S+|[A-Za-z0-9_$\[\]]+) +\(([^;]*)\);} $text] {
        if {$master in {input output wire}} continue
        set pins {}
        foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^)]*)\)} $body] {
            lappend pins $pin [string trimleft [string trim $net] \\]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    return $cells
}

# source register to instance name, from a synthesis register record
proc register_names {file prefix} {
    set names [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] < 3 || [lindex $fields 0] eq "source"} continue
        if {$prefix ne "" && ![string match $prefix* [lindex $fields 0]]} continue
        dict set names [lindex $fields 0] [lindex $fields 2]
    }
    close $handle
    return $names
}

# brackets escaped, as the scan chain lists of the flow write names
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    return [odb::dbNet_create $block $name]
}

proc new_cell {master name location} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    set inst [odb::dbInst_create $block $cell $name]
    if {$location ne ""} {
        $inst setLocation {*}$location
    }
    lappend ::eco_added $inst
    return $inst
}

proc released {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no released instance $name" }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} { lappend ::eco_touched $net }
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc corner_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin]
}

# A gate of the ECO's own at a released cell, its inputs given as nets, its output a new net
# named after it (a wire and a cell may not share a name)
proc add_gate {master name location inputs {output_pin Y}} {
    set inst [new_cell $master $name $location]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [new_net ${name}_net]
    [$inst findITerm $output_pin] connect $net
    return $net
}

# the true value of a released register, through an inverter on its QN beside it
proc tap_register {register name} {
    set flop [released $register]
    set qn [pin_net $flop QN]
    touch $qn
    return [add_gate INVx1_ASAP7_75t_R $name [corner_of $flop] [list A $qn]]
}

# The cells of a netlist under a prefix. Its ports take the nets given in boundary
# (an empty one is left open), its outputs become new nets PREFIX+port.
proc add_netlist {cells prefix renames boundary} {
    set block [ord::get_db_block]
    set nets [dict create]
    set insts {}
    foreach cell $cells {
        lassign $cell master name pins
        set instance [expr {[dict exists $renames $name] ? [dict get $renames $name] : "$prefix$name"}]
        set inst [new_cell $master $instance ""]
        lappend insts $inst
        foreach {pin net} $pins {
            if {$net eq ""} continue
            if {[dict exists $boundary $net]} {
                set target [dict get $boundary $net]
                if {$target eq ""} continue
            } elseif {[dict exists $nets $net]} {
                set target [dict get $nets $net]
            } else {
                set target [new_net $prefix$net]
                dict set nets $net $target
            }
            [$inst findITerm $pin] connect $target
        }
    }
    return $insts
}

# Each new plain flop becomes its scan twin under the same name, as the flow's scan step
# swaps the released ones.
proc swap_new_flops {insts} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set ::eco_added [lsearch -all -inline -not -exact $::eco_added $inst]
        odb::dbInst_destroy $inst
        set twin [new_cell SDFHx${size}_ASAP7_75t_$flavour $name ""]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        lappend scan $twin
    }
    return $scan
}

proc unplaced {inst} {
    expr {[$inst getPlacementStatus] in {NONE UNPLACED}}
}

# Unplaced new cells start at the mean of the pins they share a net with, released pins
# fixed, a few rounds over; the legaliser then takes them to free sites with every
# released cell locked.
proc place_new_cells {rounds} {
    set fresh [lsearch -all -inline -not -exact [lmap inst $::eco_added { expr {[unplaced $inst] ? $inst : ""} }] ""]
    set where [dict create]
    foreach inst $::eco_added {
        if {![unplaced $inst]} { dict set where $inst [centre $inst] }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $fresh {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $where $cell]} {
                        lassign [dict get $where $cell] x y
                    } elseif {![unplaced $cell]} {
                        lassign [centre $cell] x y
                    } else continue
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} { dict set where $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    foreach inst $fresh {
        if {![dict exists $where $inst]} { error "eco: [$inst getName] joins nothing placed" }
        lassign [dict get $where $inst] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    legalise_new_cells
    return [llength $fresh]
}

# Released cells are locked while a legaliser or the router's placement step runs, so
# only the ECO's own cells move.
proc lock_released {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_released $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalise_new_cells {} {
    set locked [lock_released]
    detailed_placement
    unlock $locked
}

# repair may buffer and size the ECO's own cells and nets alone
proc hold_released {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[is_released $inst]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[dict exists $::eco_released_nets [$net getName]]} { $net setDoNotTouch 1 }
    }
}

proc free_released {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[is_released $inst]} { $inst setDoNotTouch 0 }
    }
    foreach net [$block getNets] {
        if {[dict exists $::eco_released_nets [$net getName]]} { $net setDoNotTouch 0 }
    }
}

# Each new register takes the clock leaf, and the scan enable net, of the nearest released
# register on an ungated leaf of its clock, at most a few new ones a leaf.
proc hang_on_leaves {registers leaves per_leaf} {
    set sinks {}
    foreach leaf $leaves {
        set net NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]
                    && [lsearch -exact $::eco_added $inst] < 0} {
                lappend sinks [list $inst $net {*}[centre $inst]]
            }
        }
    }
    if {![llength $sinks]} { error "eco: no registers on the leaves given" }
    set load [dict create]
    foreach register $registers {
        lassign [centre $register] x y
        set best ""
        set best_distance inf
        foreach sink $sinks {
            lassign $sink inst net sx sy
            if {[dict exists $load $net] && [dict get $load $net] >= $per_leaf} continue
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no leaf left for [$register getName]" }
        lassign $best inst net
        [$register findITerm CLK] connect $net
        [$register findITerm SE] connect [pin_net $inst SE]
        touch $net
        touch [pin_net $inst SE]
        dict incr load $net
    }
    return [dict size $load]
}

# The new registers go into the released chain between the two linked registers nearest
# to them, in a path that visits them nearest first.
proc stitch_new_flops {registers chains_in chains_out} {
    set block [ord::get_db_block]
    set links {}
    set handle [open $chains_in]
    gets $handle
    set previous {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain position name
        if {[llength $previous] && [lindex $previous 0] == $chain} {
            lappend links [list $chain [lindex $previous 1] $name]
        }
        set previous [list $chain $name]
    }
    close $handle

    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign [centre $register] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $registers]}]
    set mean_y [expr {$sum_y / [llength $registers]}]
    set best ""
    set best_distance inf
    foreach link $links {
        lassign [centre [released [lindex $link 1]]] x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    lassign $best chain from to
    set from [released $from]
    set to [released $to]

    # a link between registers on one clock leaf sees no skew, so the path takes every
    # register of a leaf before it moves on to the nearest other leaf
    set order {}
    set left $registers
    lassign [centre $from] here_x here_y
    set here_clock [pin_net $from CLK]
    while {[llength $left]} {
        set next ""
        set next_distance inf
        foreach register $left {
            lassign [centre $register] x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {[pin_net $register CLK] ne $here_clock} { set distance [expr {$distance + 1e9}] }
            if {$distance < $next_distance} {
                set next $register
                set next_distance $distance
            }
        }
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        lassign [centre $next] here_x here_y
        set here_clock [pin_net $next CLK]
    }

    set previous [pin_net $from QN]
    touch $previous
    foreach register $order {
        [$register findITerm SI] connect $previous
        set previous [pin_net $register QN]
    }
    set input [$to findITerm SI]
    touch [$input getNet]
    $input disconnect
    $input connect $previous

    set names [lmap register $order { escaped [$register getName] }]
    set handle [open $chains_in]
    set output [open $chains_out w]
    puts $output [gets $handle]
    set position 0
    set last_chain ""
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] line_chain line_position name
        if {$line_chain ne $last_chain} {
            set position 0
            set last_chain $line_chain
        }
        puts $output "$line_chain\t$position\t$name"
        incr position
        if {$line_chain == $chain && $name eq [$from getName]} {
            foreach new $names {
                puts $output "$chain\t$position\t$new"
                incr position
            }
        }
    }
    close $handle
    close $output
    puts "eco: [llength $order] registers into chain $chain between [$from getName] and [$to getName]"
    return $chain
}

# Nets held against the router: each wire is taken off its net and its shapes stand in as
# special wiring, which the routers route around and never move; afterwards the wire goes
# back. The router otherwise moves sound wires to make way, the clock trunk's among them.
proc hold_wires {nets} {
    set held {}
    set shape [odb::new_dbShape]
    set walk [odb::new_dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $special]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $walk
    return $held
}

proc release_wires {held} {
    foreach entry $held {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}
