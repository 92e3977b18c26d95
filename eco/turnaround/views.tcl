# FLOW_CORNER names the one corner of this session, as for the released top's views.
set corner $env(FLOW_CORNER)
source flow/niamey/setup.tcl
source flow/lib/corners.tcl
read_platform $corner $macros $blocks
set out build/eco/turnaround/flow
read_db $out/final.odb
read_built_constraints flow/sdc/niamey_view.sdc
read_spef $out/final_$corner.spef

file mkdir $out/views
write_timing_model $out/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
