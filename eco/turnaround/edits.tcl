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
    foreach net [[ord::get_db_block] getNets] {
        dict set ::eco_released_nets [$net getName] 1
    }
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

# Brackets escaped, as the database keeps the flat netlist's names and the scan chain
# lists write them. A new name with plain brackets reads as a bus bit in the DEF, so the
# extraction and the netlist named its nets differently (run 020).
proc escaped {name} {
    string map {[ \\[ ] \\]} [plain $name]
}

proc new_net {name} {
    set block [ord::get_db_block]
    set name [escaped $name]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    return [odb::dbNet_create $block $name]
}

proc new_cell {master name location} {
    set block [ord::get_db_block]
    set name [escaped $name]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    set inst [odb::dbInst_create $block $cell $name]
    # a cell given a place stays by the released cell it joins
    if {$location ne ""} {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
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
# fixed, a few rounds over, and no further west than the given edge; the legaliser then
# takes them to free sites with every released cell locked.
proc place_new_cells {rounds west_edge} {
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
            if {$count} {
                dict set where $inst [list [expr {max($sum_x / $count, $west_edge)}] [expr {$sum_y / $count}]]
            }
        }
    }
    foreach inst $fresh {
        if {![dict exists $where $inst]} { error "eco: [$inst getName] joins nothing placed" }
        lassign [dict get $where $inst] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }

    # Spread by the placer over the free room, the released cells fixed: drawn together
    # the cells piled up and the route failed in that spot (1,380 markers).
    global_placement -incremental -routability_driven -density $::place_density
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

# every placed cell, the ECO's own ones too, for a later round that only adds cells
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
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

# The registers on the given leaves, as {instance leaf_net x y}
proc leaf_sinks {leaves} {
    set sinks {}
    foreach leaf $leaves {
        set net NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]] && [is_released $inst]} {
                lappend sinks [list $inst $net {*}[centre $inst]]
            }
        }
    }
    return $sinks
}

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# the released register on the given leaves nearest the registers' centre
proc nearest_sink {sinks registers} {
    lassign [centroid $registers] x y
    set best ""
    set best_distance inf
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 2] - $x) + abs([lindex $sink 3] - $y)}]
        if {$distance < $best_distance} {
            set best [lindex $sink 0]
            set best_distance $distance
        }
    }
    return $best
}

# Of the sinks within reach of a point, those clocked within a window around their median
# arrival at the corner: the new registers time paths among themselves and with their
# neighbours.
proc sinks_in_window {sinks x y reach window corner} {
    set near {}
    foreach sink $sinks {
        lassign $sink inst net sx sy
        if {abs($sx - $x) + abs($sy - $y) > [ord::microns_to_dbu $reach]} continue
        lappend near [list {*}$sink [pin_arrival [get_pins [get_full_name $inst]/CLK] $corner]]
    }
    if {![llength $near]} { error "eco: no register on the leaves within $reach um" }
    set times [lsort -real [lmap sink $near { lindex $sink 4 }]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set kept {}
    foreach sink $near {
        if {abs([lindex $sink 4] - $median) <= $window} { lappend kept $sink }
    }
    puts [format "eco: %d of %d registers within %.0f um clocked %.1f ps, %.0f ps either side" \
        [llength $kept] [llength $near] $reach $median $window]
    return $kept
}

# The monitor's registers sit where the released leaves are few and full: hung five to a
# leaf, they took leaves up to 200 um away and 154 ps of clock slew (run 020). They get
# leaves of their own instead, one for each group of nearby registers, each a twin of the
# nearest released leaf clocked within the window and driven from that leaf's input net,
# so that it sees the same arrival. Groups come from a few rounds of k-means on location.
proc new_leaves {registers sinks per_leaf prefix} {
    set count [expr {([llength $registers] + $per_leaf - 1) / $per_leaf}]
    set by_x [lsort -real -index 1 [lmap register $registers { list $register {*}[centre $register] }]]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        set part [lrange $by_x [expr {$group * [llength $by_x] / $count}] [expr {($group + 1) * [llength $by_x] / $count - 1}]]
        lappend centres [centroid [lmap entry $part { lindex $entry 0 }]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [dict create]
        foreach entry $by_x {
            lassign $entry register x y
            set best 0
            set best_distance inf
            for {set group 0} {$group < [llength $centres]} {incr group} {
                lassign [lindex $centres $group] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            dict lappend groups $best $register
        }
        set centres [lmap group [lsort -integer [dict keys $groups]] { centroid [dict get $groups $group] }]
    }

    set leaves [lsort -unique [lmap sink $sinks { [[lindex $sink 1] getFirstOutput] getInst }]]
    set index 0
    foreach group [lsort -integer [dict keys $groups]] {
        set members [dict get $groups $group]
        lassign [centroid $members] x y
        set twin ""
        set twin_distance inf
        foreach leaf $leaves {
            lassign [centre $leaf] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $twin_distance} {
                set twin $leaf
                set twin_distance $distance
            }
        }
        set parent [pin_net $twin A]
        touch $parent
        set buffer [new_cell [[$twin getMaster] getName] ${prefix}_$index [list [expr {int($x)}] [expr {int($y)}]]]
        [$buffer findITerm A] connect $parent
        set net [new_net clknet_${prefix}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach register $members {
            [$register findITerm CLK] connect $net
        }
        puts [format "eco: leaf %s, %d registers, twin of %s %.1f um away" [$buffer getName] \
            [llength $members] [$twin getName] [ord::dbu_to_microns [expr {int($twin_distance)}]]]
        incr index
    }
    return $index
}

# Scan enable for the new registers through a buffer of their own beside a released
# register near them, whose enable net gains that one pin; repair then builds the new net's
# tree. A buffer from each neighbour's net took long stubs onto 88 released nets, and
# their slew to 454 ps.
proc buffer_scan_enable {registers anchor name} {
    set enable [pin_net $anchor SE]
    touch $enable
    set output [add_gate BUFx4_ASAP7_75t_R $name [corner_of $anchor] [list A $enable]]
    foreach register $registers {
        [$register findITerm SE] connect $output
    }
    return $output
}

# The new registers go into the released chains, in a path that visits them nearest first.
proc stitch_new_flops {registers chains_in chains_out} {
    set links [dict create]
    set handle [open $chains_in]
    gets $handle
    set previous {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain position name
        if {[llength $previous] && [lindex $previous 0] == $chain} {
            dict lappend links $chain [list [lindex $previous 1] $name]
        }
        set previous [list $chain $name]
    }
    close $handle

    # a link between registers on one clock leaf sees no skew, so the path takes every
    # register of a leaf before it moves on to the nearest other leaf
    set order {}
    set left [lsort -integer -index 1 [lmap register $registers { list $register {*}[centre $register] }]]
    set left [lmap entry $left { lindex $entry 0 }]
    set next [lindex $left 0]
    while {[llength $left]} {
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        lassign [centre $next] here_x here_y
        set here_clock [pin_net $next CLK]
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
    }

    # The path is cut into one part for each chain, so the chains stay equal in length;
    # each part goes between the two linked registers of its chain nearest to it.
    set chains [lsort -integer [dict keys $links]]
    set inserted [dict create]
    set count [llength $order]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set part [lrange $order [expr {$index * $count / [llength $chains]}] [expr {($index + 1) * $count / [llength $chains] - 1}]]
        lassign [centre [lindex $part 0]] first_x first_y
        lassign [centre [lindex $part end]] last_x last_y
        set best ""
        set best_distance inf
        foreach link [dict get $links $chain] {
            lassign [centre [released [lindex $link 0]]] fx fy
            lassign [centre [released [lindex $link 1]]] tx ty
            set distance [expr {abs($fx - $first_x) + abs($fy - $first_y) + abs($tx - $last_x) + abs($ty - $last_y)}]
            if {$distance < $best_distance} {
                set best $link
                set best_distance $distance
            }
        }
        lassign $best from to
        set from [released $from]
        set to [released $to]
        set previous [pin_net $from QN]
        touch $previous
        foreach register $part {
            [$register findITerm SI] connect $previous
            set previous [pin_net $register QN]
        }
        set input [$to findITerm SI]
        touch [$input getNet]
        $input disconnect
        $input connect $previous
        dict set inserted [$from getName] [lmap register $part { escaped [$register getName] }]
        puts "eco: [llength $part] registers into chain $chain between [$from getName] and [$to getName]"
    }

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
        if {[dict exists $inserted $name]} {
            foreach new [dict get $inserted $name] {
                puts $output "$line_chain\t$position\t$new"
                incr position
            }
        }
    }
    close $handle
    close $output
}

# Nets held against the router: each wire is taken off its net and its shapes stand in as
# special wiring, which the routers route around and never move; afterwards the wire goes
# back. The router otherwise moves sound wires to make way, the clock trunk's among them.
# A net with wire on the lower layers over a new cell is left free, so that the router can
# make way for the cell's pins.
proc new_cell_buckets {} {
    set buckets [dict create]
    set step [ord::microns_to_dbu 5.0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_released $inst]} continue
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
            for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
                dict set buckets $x,$y 1
            }
        }
    }
    return $buckets
}

proc over_new_cell {buckets shape} {
    if {[[$shape getTechLayer] getName] ni {M1 M2 M3}} { return 0 }
    set step [ord::microns_to_dbu 5.0]
    for {set x [expr {[$shape xMin] / $step - 1}]} {$x <= [$shape xMax] / $step + 1} {incr x} {
        for {set y [expr {[$shape yMin] / $step - 1}]} {$y <= [$shape yMax] / $step + 1} {incr y} {
            if {[dict exists $buckets $x,$y]} { return 1 }
        }
    }
    return 0
}

proc hold_wires {nets} {
    set held {}
    set shape [odb::new_dbShape]
    set walk [odb::new_dbWireShapeItr]
    set buckets [new_cell_buckets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set free 0
        $walk begin $wire
        while {[$walk next $shape]} {
            if {![$shape isVia] && [over_new_cell $buckets $shape]} {
                set free 1
                break
            }
        }
        if {$free} continue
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

# Global routing keeps every released route and only adds the new nets' guides; with its
# usual rounds against overflow it moved released nets, whose wires the router then laid
# anew. The router still moves sound wires to make way, which took the partitions' clock
# 8 ps earlier through the trunk, so the released clock nets (and the trunk's nets, which
# have their own rule) are held.
proc route_eco {drc_file top_layer} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        set clock_like [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
        if {$clock_like && [is_released_net $net] && [lsearch -exact $::eco_touched $net] < 0} {
            lappend clock_nets $net
        }
    }
    set held [hold_wires $clock_nets]
    puts "eco: [llength $held] released clock and trunk nets held"
    detailed_placement
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    detailed_route -output_drc $drc_file -top_routing_layer $top_layer
    release_wires $held
    filler_placement [concat [fill_masters decap] [fill_masters filler]]
    global_connect
    check_placement
    check_supplies
}
