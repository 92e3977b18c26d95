# Placement and repair leave scan_en free, so that the shift paths get hold repair too.
source [file join [file dirname [info script]] niamey_chan_func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $boundary [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
