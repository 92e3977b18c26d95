source flow/niamey_chan/setup.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/ports.tcl
read_platform_corners {SS FF} $macros
load_stage $level place
read_flow_constraints $level
set_layers $signal_top
dont_use_cells

# Sign-off wants a buffer at every switching port, and placement leaves a few ports
# straight on logic or on a buffer far from the pin.
buffer_ports BUFx4_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement

# The whole partition is on VDD_SNS, so plain buffers serve. The SRAMs come off the
# root first and are hung on the register tree once it stands.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_skew 30
set clock_slew 60
set detached [detach_macro_clocks]

# Two thirds of the registers sit behind 22 clock gates, whose trees otherwise start
# only where the gate stands, four levels down the main tree. Copies of each gate go
# beside its register clusters instead, which takes a level or two off the gated paths.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -max_skew $clock_skew -max_slew $clock_slew -clone_clock_gates
attach_macro_clocks $detached SS

# Each SRAM's clock buffer goes under the nearest M5 supply strap pair that stands over a
# row, rather than at the SRAM's pin. At the pin it stood at a row's end by the keep-out,
# up to a strap pitch from the nearest strap, and drew its current along the M1 and M2
# rails alone: 0.91% static drop on VSS against the 0.8% share (run 016). A strap pair at
# each keep-out instead took M5 tracks from the SRAMs' pin channels, and the global routes
# overflowed on 6,734 tracks against 3,876 before.
# Each pair's centre is taken from the straps as built, midway between a VSS strap and the
# VDD strap nearest it.
proc strap_centres {block net} {
    set m5 [[$block getTech] findLayer M5]
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getWireShapeType] ne "STRIPE"} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    lsort -integer -unique $centres
}
proc strap_pair_centres {block} {
    set power [strap_centres $block VDD]
    set pairs {}
    foreach ground [strap_centres $block VSS] {
        set nearest ""
        foreach strap $power {
            if {$nearest eq "" || abs($strap - $ground) < abs($nearest - $ground)} { set nearest $strap }
        }
        if {$nearest eq ""} { error "no VDD strap on M5 beside the VSS strap at $ground" }
        lappend pairs [expr {($ground + $nearest) / 2}]
    }
    return $pairs
}
proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}
set block [ord::get_db_block]
set pair_centres [strap_pair_centres $block]
set moved [dict create]
foreach entry $detached {
    lassign $entry inst pin
    set driver ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no clock buffer drives [$inst getName]/$pin" }
    lassign [$driver getLocation] x y
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set best ""
    foreach centre $pair_centres {
        set left [expr {$centre - $width / 2}]
        if {![row_at $block $left [expr {$y + $height / 2}]] ||
            ![row_at $block [expr {$left + $width}] [expr {$y + $height / 2}]]} continue
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    if {$best eq ""} { error "no strap over a row near [$driver getName]" }
    $driver setLocation [expr {$best - $width / 2}] $y
    dict set moved [$driver getName] $best
    puts [format "clock: %s to the strap pair at %.3f um, %.1f um from its SRAM's pin" [$driver getName] \
        [ord::dbu_to_microns $best] [ord::dbu_to_microns [expr {abs($best - $x)}]]]
}
detailed_placement
dict for {name centre} $moved {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set offset [expr {$x + [[$inst getMaster] getWidth] / 2 - $centre}]
    puts [format "clock: %s legal %.3f um from the pair's centre" $name [ord::dbu_to_microns $offset]]
}
estimate_parasitics -placement
report_clock_arrival build/flow/$level/clock_tree_arrival.tsv clk {SS FF}
report_corners build/flow/$level/clock_tree_report.txt "$level clock, tree built, before repair"

# port budgets now count from the tree's mean arrival
read_built_constraints flow/sdc/${level}_flow.sdc
estimate_parasitics -placement

# setup at the slow corner, hold at both with a margin that the top's flat timing eats
set hold_margin 10
repair_timing -setup

# Hold repair alone may take the kit's delay cells, which pad a path in one cell where
# plain buffers need a string of them; the bar is back before any other repair.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement
check_supplies

estimate_parasitics -placement
report_clock_arrival build/flow/$level/clock_arrival.tsv clk {SS FF}
report_corners build/flow/$level/clock_report.txt "$level clock, repaired and legal"
sta::redirect_file_begin build/flow/$level/clock_skew.txt
report_clock_latency -scenes SS
report_clock_latency -scenes FF
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
sta::redirect_file_end
save_stage $level clock
