# The ECO stages' parasitics: OpenROAD's extractor on a routed stage's DEF, with the
# extraction rules and the cut layers' resistance that sign-off's extraction uses.
# FLOW_STAGE names the stage, and the SPEF goes beside its DEF.
#
# On run 027's layout the router's own extraction gave the trunk's 0.16 um wires on M6 and
# M7 about a quarter of the resistance that this one does (717 against 2,924 ohm for one
# 230 um trunk segment). At FF it then read the mean clock arrival at the top's registers,
# from which the port budgets count, 78 ps earlier than sign-off (339 against 417 ps) and
# chose another reference register; a hold ECO that counted from it left the transmit
# reference's inputs 7 ps short of hold at sign-off (run 026). On this extraction a session
# read sign-off's mean to 0.1 ps and its worst hold to 1.4 ps (run 028).
set stage $env(FLOW_STAGE)
set level niamey
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef build/flow/niamey_chan/views/niamey_chan.lef
read_def build/flow/$level/$stage.def

# The cut layers take the platform's via resistance (set_layer_rc -via, in kohm), which
# the extraction rules leave out.
set values [read [set file [open $platform/setRC.tcl]]]
close $file
set cuts 0
foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $values] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
if {$cuts == 0} { error "no via resistance in $platform/setRC.tcl" }
puts "extract: $cuts cut layers take the platform's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/$level/${stage}_rcx.spef
