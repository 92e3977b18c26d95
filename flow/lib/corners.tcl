# Technology, cells and macros with the Liberty of several corners, one scene each, for
# repair. Reports judge each corner alone with -scene.
proc read_platform_corners {corners macros {blocks {}}} {
    global platform threshold_flavours
    define_corners {*}$corners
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
    foreach corner $corners {
        foreach file [standard_liberty $corner] {
            read_liberty -corner $corner $file
        }
        # the SRAMs have one typical view, which the constraints derate
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
        foreach block $blocks {
            read_liberty -corner $corner build/flow/$block/views/${block}_$corner.lib
        }
    }
}

# the constraints once the tree stands, so that the port budgets count from its mean arrival
proc read_built_constraints {file} {
    set ::clock_tree_built 1
    read_checked_sdc $file
    set_propagated_clock [all_clocks]
}

# worst setup at the slow corner and hold at the fast one, each corner timed alone
proc report_corners {file title {slow SS} {fast FF}} {
    sta::redirect_file_begin $file
    puts $title
    foreach {side corner} [list max $slow min $fast min $slow] {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        puts [format "%-5s %s: worst %.1f ps, total %.1f ps" $kind $corner \
            [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes $slow -group_path_count 10 -format end
    report_checks -path_delay min -scenes $fast -group_path_count 10 -format end
    report_checks -path_delay max -scenes $slow -group_path_count 3 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes $fast -group_path_count 3 -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}
