# Placement and repair leave scan_en free, so that the shift paths get hold repair too.
source [file join [file dirname [info script]] niamey_func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
