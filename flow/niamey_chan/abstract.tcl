# FLOW_CORNER names the one corner of this session (SS, TT or FF): with several loaded,
# every view would get the slow corner's clock-to-output.
set corner $env(FLOW_CORNER)
source flow/niamey_chan/setup.tcl
read_platform $corner $macros
load_stage $level place
read_checked_sdc flow/sdc/niamey_chan_view.sdc
read_wire_values
estimate_parasitics -placement

write_timing_model build/flow/$level/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/flow/$level/$level.lef
}
