source flow/niamey_chan/setup.tcl
source flow/lib/corners.tcl
read_platform_corners {SS FF} $macros
load_stage $level route
save_stage $level final

write_logic_netlist build/flow/$level/final.v

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef build/flow/$level/final_$corner.spef
}

# Fill and the SRAMs have no layout of their own in the kit, so they stay empty cells.
set cell_layouts {}
foreach flavour {R L SL} {
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} \
    build/flow/$level/final_unpinned.gds
