# FLOW_LEVEL, FLOW_STAGE and FLOW_MODE name the saved design and the constraints to time it by.
set level $env(FLOW_LEVEL)
set stage $env(FLOW_STAGE)
set mode [expr {[info exists env(FLOW_MODE)] ? $env(FLOW_MODE) : "func"}]
source flow/$level/setup.tcl
read_platform SS $macros [expr {[info exists blocks] ? $blocks : {}}]
load_stage $level $stage
read_checked_sdc flow/sdc/${level}_$mode.sdc
read_wire_values
estimate_parasitics -placement

sta::redirect_file_begin build/flow/$level/${stage}_timing_$mode.txt
puts "$level $stage $mode, SS, placement parasitics, ideal clocks"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
sta::redirect_file_end
