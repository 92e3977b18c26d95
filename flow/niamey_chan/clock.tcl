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
