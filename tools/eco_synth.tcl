# gatesyn tools/eco_synth.tcl MODULE SOURCE OUT SDC
# One module of a patched RTL tree on its own, for an ECO that adds it to a routed level:
# its ports keep their names, and its registers the names that the level's synthesis gives
# them, so the ECO can join it to the database and equivalence can pair it.
lassign $argv module source out sdc
file mkdir $out
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set_thread_count $threads

# libraries and dont-use list as the level's synthesis takes them
set vts {RVT LVT SLVT}
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_* ICGx*DC_ASAP7_*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

read_rtl -top $module $source/top/$module.sv

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $sdc
synthesize -effort medium -stages $out/stages

report_results > $out/synth_results.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
