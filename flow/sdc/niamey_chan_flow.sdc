# Placement and repair leave scan_en free, so that the shift paths get hold repair too.
source [file join [file dirname [info script]] niamey_chan_func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $boundary [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Setup from scan_en is left to sign-off's shift mode, which times it at the scan clock;
# the functional mode holds it at 0. At the core clock, its tree to every scan flop would
# only take repair away from the functional paths.
set_false_path -setup -from [get_ports scan_en]
