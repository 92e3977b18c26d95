# Writes the placed top's netlist and the wires that placement estimates, for flat timing
# until the top is routed. FLAT_OUT names the folder.
set out $env(FLAT_OUT)
source flow/niamey/setup.tcl
read_platform SS $macros $blocks
load_stage $level place
read_flow_constraints $level
set_layers $signal_top

# ASAP7 has one set of wire values, so the estimate serves both corners
file mkdir $out
estimate_parasitics -placement -spef_file $out/niamey_place.spef

set physical {}
foreach pattern {TAPCELL_* FILLER* DECAP*} {
    foreach master [get_lib_cells -quiet */$pattern] { lappend physical [get_name $master] }
}
write_verilog -remove_cells [lsort -unique $physical] $out/niamey_place.v
puts "flat: placed top written to $out"
