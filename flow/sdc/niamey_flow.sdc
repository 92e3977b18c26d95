# Placement and repair leave scan_en free and time the chains at the core clock, so that
# the shift paths get hold repair too.
set scan_enable_free 1
source [file join [file dirname [info script]] niamey_func.sdc]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The scan ports reach partitions and clamps across the die, and scan_en reaches every scan
# flop and clock gate and, through the clamp enables, scan_out. At the core clock these paths
# miss by up to half a period and stop setup repair of the functional paths, so here they keep
# only hold. scan_en is constant in both sign-off modes, and the chains' ports are timed at the
# shift clock in scan_shift.
set_false_path -setup -from [get_ports {scan_in[*] scan_en}]
set_false_path -setup -to [get_ports {scan_out[*]}]
