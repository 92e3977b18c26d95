# FLOW_CORNER names the one corner of this session (SS, TT or FF): with several loaded,
# the fast view would get the slow corner's clock-to-output.
set corner $env(FLOW_CORNER)
source flow/niamey/setup.tcl
source flow/lib/corners.tcl
read_platform $corner $macros $blocks
load_stage $level final
read_built_constraints flow/sdc/niamey_view.sdc
read_spef build/flow/$level/final_$corner.spef

file mkdir build/flow/$level/views
write_timing_model build/flow/$level/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/flow/$level/views/$level.lef
}
