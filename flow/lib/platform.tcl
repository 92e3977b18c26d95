set platform $env(FLOW_HOME)/platforms/asap7
set threshold_flavours {RVT LVT SLVT}
set flow_threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set_thread_count $flow_threads

proc standard_liberty {corner} {
    global platform threshold_flavours
    set files {}
    foreach vt $threshold_flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# technology, cells and the given macros; their Liberty after the cells' for the units
proc read_platform {corner macros {blocks {}}} {
    global platform threshold_flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $threshold_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef build/flow/$block/views/$block.lef
    }
    foreach file [standard_liberty $corner] {
        read_liberty $file
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
        read_liberty build/flow/$block/views/${block}_$corner.lib
    }
}

proc read_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc set_layers {top} {
    set_routing_layers -signal M2-$top -clock M4-$top
}

proc dont_use_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICGx*DC_ASAP7_*}
}
