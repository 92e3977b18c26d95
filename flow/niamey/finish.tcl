source flow/niamey/setup.tcl
source flow/lib/corners.tcl
read_platform_corners {SS FF} $macros $blocks
load_stage $level eco_shift
save_stage $level final

write_logic_netlist build/flow/$level/final.v

# one set of extraction rules, so every corner's SPEF is the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef build/flow/$level/final_$corner.spef
}

# the partition's own GDS goes in beside the cells; the SRAMs stay empty cells
set cell_layouts {}
foreach flavour {R L SL} {
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend cell_layouts build/flow/niamey_chan/final.gds
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} \
    build/flow/$level/final_unpinned.gds

# The report times the layout under the flow's constraints, read only once every file is
# written. The extraction counts only once it is read back from its SPEF.
read_built_constraints flow/sdc/${level}_flow.sdc
read_spef build/flow/$level/final_SS.spef
report_corners build/flow/$level/final_report.txt "$level final, extracted"
