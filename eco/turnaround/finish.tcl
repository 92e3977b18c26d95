source flow/niamey/setup.tcl
source flow/lib/corners.tcl
read_platform_corners {SS FF} $macros $blocks
set out build/eco/turnaround/flow
read_db $out/hold_scan_shift.odb
write_db $out/final.odb
write_def $out/final.def
write_logic_netlist $out/final.v

# one set of extraction rules, so every corner's SPEF is the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $out/final_$corner.spef
}

# the released partition's GDS goes in beside the cells; the SRAMs stay empty cells
set cell_layouts {}
foreach flavour {R L SL} {
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend cell_layouts build/flow/niamey_chan/final.gds
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} $out/final_unpinned.gds

# the report times the layout as the released top's does, once every file is written
read_built_constraints flow/sdc/${level}_flow.sdc
read_spef $out/final_SS.spef
report_corners $out/final_report.txt "$level with the turnaround ECO, extracted"
