# FLOW_CORNER names the one corner of this session (SS, TT or FF). The views come from
# the routed database with its tree and extracted wires, so the top can balance to the
# partition's own clock latency.
set corner $env(FLOW_CORNER)
source flow/niamey_chan/setup.tcl
source flow/lib/corners.tcl
read_platform $corner $macros
load_stage $level final
read_built_constraints flow/sdc/niamey_chan_view.sdc
read_spef build/flow/$level/final_$corner.spef

file mkdir build/flow/$level/views
write_timing_model build/flow/$level/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/flow/$level/views/$level.lef
}
