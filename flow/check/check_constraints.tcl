# FLOW_LEVEL, FLOW_STAGE and FLOW_MODE name the saved design and the mode whose
# constraints it is held to. Exits 1 where a constraint matches nothing, or where an
# endpoint, input or output is left untimed, a register unclocked or a loop uncut.
set level $env(FLOW_LEVEL)
set stage $env(FLOW_STAGE)
set mode $env(FLOW_MODE)
source flow/$level/setup.tcl
read_platform SS $macros [expr {[info exists blocks] ? $blocks : {}}]
load_stage $level $stage
read_checked_sdc flow/sdc/${level}_$mode.sdc

if {![check_setup -verbose]} {
    error "$level $stage $mode: the constraints leave gaps"
}
puts "$level $stage $mode: every endpoint constrained, every constraint matched"
