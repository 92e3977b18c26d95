source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/clock_tree.tcl
source eco/turnaround/edits.tcl
read_platform_corners {SS} $macros $blocks
read_db build/flow/niamey/final.odb

set out build/eco/turnaround/flow
file mkdir $out
set block [ord::get_db_block]

note_released
read_flow_constraints $level

# the released clock arrivals, from the released extraction, to choose leaves by
set_propagated_clock [all_clocks]
read_spef build/flow/niamey/final_SS.spef
set_layers $signal_top
dont_use_cells
begin_eco_route $signal_top
set locked [lock_released]

# the turnaround monitor, as synthesis made it alone; its registers take the names that
# the patched top's synthesis gives them, so equivalence pairs them with its registers
set top_names [register_names build/eco/turnaround/synth/synth_registers.tsv u_turnaround/]
set renames [dict create]
dict for {source instance} [register_names build/eco/turnaround/monitor/synth_registers.tsv ""] {
    if {![dict exists $top_names u_turnaround/$source]} {
        error "eco: monitor register $source is not among the patched top's registers"
    }
    dict set renames $instance [dict get $top_names u_turnaround/$source]
}

# Each input joins a released register through an inverter beside it, so the released net
# only gains a short stub and the long wire is the ECO's own, free to be buffered.
set inputs [dict create]
dict set inputs rst_n {u_reset_sync/stages[1]$_DFF_PN0_}
dict set inputs lockstep_rst {u_power/lockstep_rst$_DFF_P_}
dict set inputs axil_phase {u_divider/axil_phase$_DFF_P_}
dict set inputs ref_take_valid {u_txref/intake_valid$_SDFF_PP0_}
dict set inputs ref_take_last {u_txref/intake_last$_DFF_P_}
dict set inputs close_valid {u_txref/close_valid$_DFF_P_}
for {set c 0} {$c < 8} {incr c} {
    dict set inputs "close_members\[$c\]" "u_txref/close_members\[$c\]\$_DFF_P_"
    # chan_held packs the 81 held outputs of each partition from its bit 1
    dict set inputs "take_last\[$c\]" "chan_held\[[expr {81 * $c + 1}]\]\$_DFF_P_"
    dict set inputs "res_tvalid\[$c\]" "chan_held\[[expr {81 * $c + 78}]\]\$_DFF_P_"
    dict set inputs "res_tlast\[$c\]" "chan_held\[[expr {81 * $c + 79}]\]\$_DFF_P_"
}
set boundary [dict create clk ""]
dict for {port register} $inputs {
    dict set boundary $port [tap_register $register u_turnaround/eco_[string map {[ _ ] ""} $port]]
}
set clear_net [new_net u_regfile/turnaround_clear]
dict set boundary clear $clear_net

set monitor [add_netlist [read_gate_netlist build/eco/turnaround/monitor/synth.v] u_turnaround/ $renames $boundary]
puts "eco: [llength $monitor] monitor cells, [dict size $inputs] inputs tapped"

# register file: TURNAROUND read at word 0x00A, ID bit 0 and the clear register
source eco/turnaround/regfile.tcl

# scan twins, places, clock leaves and the scan chain
set registers [swap_new_flops $::eco_added]
# The west column's ports and register file leave no room for the monitor: drawn to the
# inputs tapped there, it filled the column and the route failed with 6,894 markers. It
# stands in the spine beside the column instead, as the released top's own logic does.
place_new_cells 20 [ord::microns_to_dbu [expr {$west_column + 30.0}]]
set clock_net [[$block findBTerm clk] getNet]
set axil_root [pin_net [released u_divider/u_gate/u_icg] GCLK]
set core_registers {}
set axil_insts {}
foreach inst $registers {
    if {[string match u_regfile/* [$inst getName]]} { lappend axil_insts $inst } else { lappend core_registers $inst }
}
set axil_sinks [leaf_sinks [ungated_leaves $axil_root]]
lassign [centroid $core_registers] x y
set core_sinks [sinks_in_window [leaf_sinks [ungated_leaves $clock_net]] $x $y 200.0 10.0 SS]
new_leaves $core_registers $core_sinks 40 clkbuf_eco_turnaround
set axil_sink [nearest_sink $axil_sinks $axil_insts]
[[lindex $axil_insts 0] findITerm CLK] connect [pin_net $axil_sink CLK]
touch [pin_net $axil_sink CLK]
buffer_scan_enable $core_registers [nearest_sink $core_sinks $core_registers] u_turnaround/eco_scan_enable
buffer_scan_enable $axil_insts $axil_sink u_regfile/eco_scan_enable
stitch_new_flops $registers build/flow/niamey/scan_chains.tsv $out/scan_chains.tsv
global_connect
write_db $out/edited.odb
puts "eco: [llength $::eco_added] cells added, [llength $::eco_touched] released nets joined"

# buffers and sizes on the new nets alone, at SS with estimated wires; hold at FF is the
# next stage's
hold_released
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 30
puts [format "eco: setup SS after repair, estimated: worst %.1f ps" [worst_slack -max]]
legalise_new_cells
free_released

# The released nets that gained or lost a pin keep their wires, and the router goes on
# from them: routing them anew moved 2,132 released nets, the clock trunk's branches among
# them, and made the partitions' clock 8 ps earlier.
route_eco $out/route_drc.rpt $signal_top
unlock $locked
report_antennas $out/route_antennas.txt
write_added $out/added.txt
write_db $out/route.odb
write_def $out/route.def
puts "eco: [drc_markers $out/route_drc.rpt] router markers"
