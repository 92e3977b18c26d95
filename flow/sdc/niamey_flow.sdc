# Placement and repair leave scan_en free and time the chains at the core clock, so that
# the shift paths get hold repair too.
set scan_enable_free 1
source [file join [file dirname [info script]] niamey_func.sdc]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
