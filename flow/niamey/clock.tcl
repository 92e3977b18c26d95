source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/fences.tcl
source flow/lib/ports.tcl
read_platform_corners {SS FF} $macros $blocks
load_stage $level place
read_flow_constraints $level
set_layers $signal_top
dont_use_cells
estimate_parasitics -placement

# Sign-off wants a buffer at every switching port. An input's own buffer or inverter
# counts wherever it stands, since each cell input's path is fenced near its pin and has
# about 95 ps between the port budget and the partition's.
buffer_ports BUFx4_ASAP7_75t_R 10.0 inf
regroup_by_fences
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tree_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4f_ASAP7_75t_SL
set gate_buffer BUFx2_ASAP7_75t_R

# no clock or repair buffer over a partition
set partitions {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_chan$index]
    lappend partitions $inst
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# geometry from the placed partitions and the clock pin
proc box_centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spine_low -inf
set spine_high inf
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set centre_line [expr {($spine_low + $spine_high) / 2}]
# The trunk and branches run on M6 along the centre line, where a VDD and VSS pair of the
# top's M6 grid can stand: the routed tap net then left M6 for M4 and M5 at about fifteen
# places, and the east branch reached its partitions 25 ps after the west once extracted
# (run 017). The line moves to the middle of the nearest band between M6 supply shapes.
set m6 [[ord::get_db_tech] findLayer M6]
set shapes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "STRIPE"} continue
            lappend shapes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set line ""
set previous ""
foreach shape [lsort -real -index 0 $shapes] {
    lassign $shape low high
    if {$previous ne "" && $low - $previous >= 1.0} {
        set middle [expr {($low + $previous) / 2}]
        if {$line eq "" || abs($middle - $centre_line) < abs($line - $centre_line)} { set line $middle }
    }
    set previous [expr {$previous eq "" ? $high : max($previous, $high)}]
}
if {$line eq ""} { error "clock: no band between the M6 supply shapes near the centre line" }
puts [format "clock: centre line moved from %.3f to %.3f um, between M6 supply shapes" $centre_line $line]
set centre_line $line
set column_line [expr {$west_column / 2}]
lassign [box_centre [[$block findBTerm clk] getBBox]] pin_x pin_y
set columns {}
for {set index 0} {$index < 4} {incr index} {
    lappend columns [lindex [box_centre [[[$block findInst u_chan$index] findITerm clk] getBBox]] 0]
}
set tap_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
puts [format "clock: centre line %.2f um, tap at %.2f um, partition clock pins at %s um" $centre_line $tap_x $columns]

# Every macro clock pin comes off the net: the partitions go on the branches below, the
# SRAMs on the register tree once it stands.
set detached [detach_macro_clocks]

# Trunk: up the west column from the pin, then east along the spine's centre line to the
# tap. Its buffers take every load of clk along, which the tap then shares out.
# On the wide trunk a buffer costs more than the wire between, so four buffers about
# 220 um apart reach the tap sooner than five or six; inverters, which must come in an
# even count, were slower in every spacing tried.
set trunk_step 230.0
set trunk_path [list [list [expr {$pin_x + 1.0}] $pin_y] [list $column_line $pin_y] \
    [list $column_line $centre_line] [list $tap_x $centre_line]]
set trunk [buffer_along [$block findNet clk] $trunk_path $trunk_step $trunk_buffer clock_trunk]
set tap_net [driven_net [lindex $trunk end]]
set tap [list $tap_x $centre_line]
puts "clock: [llength $trunk] trunk buffers, tap net [$tap_net getName]"

# Branches: the tap feeds a node between each pair of partition columns, and each node
# a column node on the centre line between a north and a south clock pin.
foreach entry $detached {
    lassign $entry inst pin
    if {[[$inst getMaster] getName] eq "niamey_chan"} { [$inst findITerm $pin] connect $tap_net }
}
set branch_nets [list $tap_net]
set branch_roots {}
set branch_buffers {}
set column_feed {}
foreach {side first} {west 0 east 2} {
    set pair [list $first [expr {$first + 1}]]
    set pins {}
    foreach column $pair {
        lappend pins [get_pins u_chan$column/clk] [get_pins u_chan[expr {$column + 4}]/clk]
    }
    set node_x [expr {([lindex $columns $first] + [lindex $columns $first+1]) / 2}]
    set branch [place_clock_buffer $trunk_buffer [list $node_x $centre_line] clock_branch_$side -load_pins $pins]
    lappend branch_roots $branch
    lappend branch_buffers $branch
    lappend branch_nets [driven_net $branch]
    foreach column $pair {
        dict set column_feed $column [driven_net $branch]
        set pins [list [get_pins u_chan$column/clk] [get_pins u_chan[expr {$column + 4}]/clk]]
        set node [place_clock_buffer $trunk_buffer [list [lindex $columns $column] $centre_line] \
            clock_column_$column -load_pins $pins]
        lappend branch_nets [driven_net $node]
        lappend branch_buffers $node
    }
}

# The top's registers form four groups by the partition column nearest them, the west
# column's with the first, and its clock gates four more. Each group's root stands beside
# its column node, fed from the same branch, so a group's tree spans a quarter of the
# spine. The gates have roots of their own, so that they are clocked ahead of the registers
# by about their own delay and the trees below them: the tree builder does not balance a
# gated branch against a free one. The clk_axil gate gets a root of its own on the west
# branch.
proc column_of {x} {
    global columns
    set nearest 0
    for {set index 1} {$index < 4} {incr index} {
        if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $nearest])} { set nearest $index }
    }
    return $nearest
}

# Registers in the strips beyond the partitions (each channel's input path) are reached
# only over a partition, so they form groups of their own by strip, with their root in
# the strip.
set rows_low inf
set rows_high -inf
foreach inst $partitions {
    set rows_low [expr {min($rows_low, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set rows_high [expr {max($rows_high, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
proc register_group {inst} {
    global rows_low rows_high
    lassign [centre $inst] x y
    set column [column_of [ord::dbu_to_microns $x]]
    set y [ord::dbu_to_microns $y]
    if {$y < $rows_low} { return south_$column }
    if {$y > $rows_high} { return north_$column }
    return registers_$column
}
set axil_pin [get_pins u_divider/u_gate/u_icg/CLK]
set groups {}
set gated {}
set gate_members {}
foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [lsearch $branch_buffers $inst] >= 0} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq $axil_pin} continue
    set group [register_group $inst]
    set column [lindex [split $group _] end]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend groups gates_$column $pin
        set gclk [[$inst findITerm GCLK] getNet]
        foreach sink [$gclk getITerms] {
            if {![$sink isInputSignal] || [[$sink getMTerm] getName] ne "CLK"} continue
            dict set gated [[$sink getInst] getName] gates_$column
            dict lappend gate_members [$inst getName] [[$sink getInst] getName]
        }
    } else {
        dict lappend groups $group $pin
    }
}
set roots {}
set strip_roots {}
dict for {group pins} $groups {
    lassign [split $group _] side column
    set location [list [lindex $columns $column] $centre_line]
    if {$side in {north south}} {
        set heights [lsort -real [lmap pin $pins {
            ord::dbu_to_microns [lindex [centre [$block findInst [get_full_name [$pin instance]]]] 1]
        }]]
        set location [list [lindex $columns $column] [lindex $heights [expr {[llength $heights] / 2}]]]
    }
    set root [place_clock_buffer $tree_buffer $location clock_$group -load_pins $pins]
    [$root findITerm A] connect [dict get $column_feed $column]
    if {$side in {north south}} { dict lappend strip_roots $column $root }
    dict set roots $group $root
    puts "clock: [llength $pins] clock pins on clock_$group"
}

# Each column's strip roots are fed by a buffer of their own beside the column node, so
# that the wires across the partitions load neither the branch nor the partitions' pins.
set strip_feeds {}
dict for {column members} $strip_roots {
    set feed [place_clock_buffer $trunk_buffer [list [lindex $columns $column] $centre_line] \
        clock_strips_$column -load_pins [lmap root $members { input_pin $root }]]
    lappend strip_feeds [driven_net $feed]
    lappend branch_buffers $feed
}
set axil_root [place_clock_buffer $tree_buffer [list [lindex $columns 0] $centre_line] clock_axil -load_pins $axil_pin]
[$axil_root findITerm A] connect [dict get $column_feed 0]
dict set roots axil $axil_root

# Below the divider's gate, clk_axil reaches its registers and the register file's byte
# gates, whose registers the tree builder then clocked a gate and a tree later: the
# clk_axil registers spread 69 ps at SS once extracted (run 017). The byte gates get a
# root of their own and the free registers another, which is padded below to the gated
# registers' mean.
proc centroid {pins} {
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        lassign [centre [[ord::get_db_block] findInst [get_full_name [$pin instance]]]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [ord::dbu_to_microns [expr {round($sx / [llength $pins])}]] [ord::dbu_to_microns [expr {round($sy / [llength $pins])}]]
}
set axil_gclk [[[$block findInst u_divider/u_gate/u_icg] findITerm GCLK] getNet]
set axil_gates {}
set axil_free {}
foreach iterm [$axil_gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend axil_gates $pin } else { lappend axil_free $pin }
}
set axil_subroots {}
if {[llength $axil_gates] && [llength $axil_free]} {
    set axil_gate_root [place_clock_buffer $tree_buffer [centroid $axil_gates] clock_axil_gates -load_pins $axil_gates]
    set axil_free_root [place_clock_buffer $tree_buffer [centroid $axil_free] clock_axil_free -load_pins $axil_free]
    set axil_subroots [list $axil_gate_root $axil_free_root]
    puts "clock: clk_axil below its gate: [llength $axil_gates] gates and [llength $axil_free] registers on roots of their own"
}

# Trunk and branches are routed on M6 and M7 at 0.16 um, the narrowest wide width that
# the layers' width tables allow, with the wide-metal spacing. At twice the default width,
# which the tables lack, the router kept the default width and spacing, and the trunk
# read 13.6 ohm/um against 3.6 ohm/um at 0.16 um.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_nets [list [$block findNet clk]]
foreach inst $trunk { lappend trunk_nets [driven_net $inst] }
set trunk_nets [lsort -unique [concat $trunk_nets $branch_nets $strip_feeds]]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [lmap net $trunk_nets { $net getName }]

# Trees below the register root, the clk_axil branch and every clock gate. The builder
# balances the gated branches against the free ones under the register root.
set tree_nets [lmap root [concat [dict values $roots] $axil_subroots] { [driven_net $root] getName }]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_buffer -buf_list [list $tree_buffer] \
    -max_skew 30 -max_slew 50 -no_tree_balance -no_insertion_delay
estimate_parasitics -placement
foreach inst [concat [lindex $trunk end] $branch_buffers] {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    puts [format "clock: %s at %.1f ps" [$inst getName] [lindex [pin_arrival_range $pin SS] 1]]
}

# Balance: the partitions' registers are clocked their view's insertion after their pins.
# The top's groups are padded to the partitions' mean, since the cell stream's budgets
# on both sides of the partition edge count from it: padded to the partitions' latest less
# half the skew limit, the top's reference came earlier than the partitions', and sign-off
# read the cell inputs' hold 14 ps short at FF against the partitions' views.
# A root takes another delay buffer ahead of it while its registers' mean arrival at SS is
# short of that by half a buffer or more, or its earliest register is further than the
# skew limit, less a margin for the extraction, from the partitions' latest.
set views [dict create]
foreach corner {SS FF} {
    dict set views $corner [dict create]
    for {set index 0} {$index < 8} {incr index} {
        dict set views $corner u_chan$index/clk build/flow/niamey_chan/views/niamey_chan_$corner.lib
    }
}
proc root_means {} {
    global views roots axil_pins gated
    set groups [flat_clock_arrival clk SS [dict get $views SS]]
    set latest -inf
    set sum 0.0
    for {set index 0} {$index < 8} {incr index} {
        set latest [expr {max($latest, [lindex [dict get $groups u_chan$index/clk] 2])}]
        set sum [expr {$sum + [lindex [dict get $groups u_chan$index/clk] 3]}]
    }
    set sums {}
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set arrival [pin_arrival $pin SS]
        if {[dict exists $axil_pins [get_full_name $pin]]} {
            set group axil
        } elseif {[dict exists $gated [$inst getName]]} {
            set group [dict get $gated [$inst getName]]
        } else {
            set group [register_group $inst]
        }
        dict lappend sums $group $arrival
    }
    set means [dict create partitions [list [expr {$sum / 8}] $latest]]
    dict for {group times} $sums {
        dict set means $group [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times]]
    }
    return $means
}
set axil_pins {}
foreach pin [all_registers -clock clk_axil -clock_pins] { dict set axil_pins [get_full_name $pin] 1 }

# Gated branches: a gate with few registers clocks them sooner after its own clock pin
# than one with many. Each gate whose registers are reached sooner than the slowest gate's
# takes delay buffers ahead of its clock pin, so that every gated register is clocked the
# same time after its gate's root.
proc gate_insertion {gate} {
    global gate_members
    set times [lmap member [dict get $gate_members $gate] { pin_arrival [get_pins $member/CLK] SS }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times] - [pin_arrival [get_pins $gate/CLK] SS]}
}
set insertions {}
dict for {gate members} $gate_members {
    dict set insertions $gate [gate_insertion $gate]
}
set slowest [tcl::mathfunc::max {*}[dict values $insertions]]
set gate_step 20.0
set gate_delays 0
dict for {gate insertion} $insertions {
    set count [expr {int(round(($slowest - $insertion) / $gate_step))}]
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        place_clock_buffer $gate_buffer [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            clock_gate_delay -load_pins [get_pins $gate/CLK]
        incr gate_delays
    }
}
estimate_parasitics -placement
puts [format "clock: %d delay buffers ahead of clock gates, up to %.1f ps below a gate" $gate_delays $slowest]

# the free clk_axil registers padded to the byte gates' registers' mean
proc mean_arrival {pins} {
    set times [lmap pin $pins { pin_arrival $pin SS }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set delay_step 12.0
if {[llength $axil_subroots]} {
    # the clk_axil registers that are not on the free root are the byte gates'
    set free_names {}
    foreach pin $axil_free { dict set free_names [get_full_name $pin] 1 }
    set gated_pins {}
    foreach pin [all_registers -clock clk_axil -clock_pins] {
        if {[dict exists $free_names [get_full_name $pin]] || [is_macro_pin $pin]} continue
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        lappend gated_pins $pin
    }
    set axil_padding 0
    for {set round 0} {$round < 20} {incr round} {
        set gap [expr {[mean_arrival $gated_pins] - [mean_arrival $axil_free]}]
        if {$gap < $delay_step / 2} break
        lassign [$axil_free_root getLocation] x y
        place_clock_buffer $delay_buffer [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            clock_delay_axil_free -load_pins [input_pin $axil_free_root]
        incr axil_padding
        estimate_parasitics -placement
    }
    puts [format "clock: %d delay buffers ahead of the free clk_axil registers, %d gated registers, %.1f ps apart after" \
        $axil_padding [llength $gated_pins] [expr {[mean_arrival $gated_pins] - [mean_arrival $axil_free]}]]
}
# The strips' registers are padded to stand strip_lead ahead of that mean. Their feed is
# a long wide wire across a partition with a via stack at each end, which the estimate
# here reads fast and which scales less between corners than the delay buffers of the
# other groups: padded level with them here, sign-off read the strip registers 32 ps
# (mean of eight) after the register mean at SS, 40 ps at TT and 44 ps at FF, against a
# port skew limit of 47 ps (run 016).
set delays 0
set skew_limit 100.0
set skew_margin 20.0
set strip_lead 40.0
for {set round 0} {$round < 30} {incr round} {
    set means [root_means]
    puts "clock: arrival at SS, mean/earliest of each group and mean/latest of the partitions:\
        [dict map {group times} $means { format %.1f/%.1f {*}$times }]"
    lassign [dict get $means partitions] target latest
    set floor [expr {$latest - $skew_limit + $skew_margin}]
    set padded 0
    dict for {group root} $roots {
        lassign [dict get $means $group] mean earliest
        set goal [expr {[regexp {^(north|south)_} $group] ? $target - $strip_lead : $target}]
        if {$goal - $mean < $delay_step / 2 && $floor - $earliest < $delay_step / 2} continue
        lassign [$root getLocation] x y
        place_clock_buffer $delay_buffer [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            clock_delay_$group -load_pins [input_pin $root]
        incr padded
        incr delays
    }
    if {!$padded} break
    estimate_parasitics -placement
}
puts "clock: $delays delay buffers ahead of the register roots"

# The SRAMs go on the register tree once the roots are padded. Hung on before, one was
# put on a leaf that feeds clock gates, and so was clocked ahead of the gates' delay
# buffers and about 100 ps before the registers around it.
set sram_clocks [lmap entry $detached {
    if {[[[lindex $entry 0] getMaster] getName] eq "niamey_chan"} continue
    set entry
}]
attach_macro_clocks $sram_clocks SS
estimate_parasitics -placement

# repair keeps the hand-built trunk and branches as they are
foreach inst [concat $trunk $branch_buffers] { set_dont_touch [get_cells [$inst getName]] }
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }
detailed_placement
estimate_parasitics -placement
report_clock_arrival build/flow/$level/clock_tree_arrival.tsv clk {SS FF}
report_flat_clock build/flow/$level/clock_tree_flat.tsv clk {SS FF} $views
report_corners build/flow/$level/clock_tree_report.txt "$level clock, tree built, before repair"

# port budgets now count from the tree's mean arrival
read_built_constraints flow/sdc/${level}_flow.sdc
estimate_parasitics -placement

# setup at SS, hold at both corners with a margin for flat timing across the partitions
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
regroup_by_fences
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_clock_arrival build/flow/$level/clock_arrival.tsv clk {SS FF}
report_flat_clock build/flow/$level/clock_flat.tsv clk {SS FF} $views
report_corners build/flow/$level/clock_report.txt "$level clock, repaired and legal"
sta::redirect_file_begin build/flow/$level/clock_skew.txt
report_clock_latency -include_internal_latency -scenes SS
report_clock_latency -include_internal_latency -scenes FF
report_clock_skew -setup -include_internal_latency -scenes SS
report_clock_skew -hold -include_internal_latency -scenes FF
sta::redirect_file_end
save_stage $level clock
