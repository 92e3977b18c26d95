# Supplies: VDD for the always-on top, VDD_SNS for the partitions (their VDD pin), VSS shared.
add_global_connection -net VDD_SNS -inst_pattern {^u_chan[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_chan[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Bumps stand on a 50 um pitch: VDD over the spine and the west column, VDD_SNS over the
# partitions, VSS between them. M9 runs north-south with one strap of each net per bump
# column; M8 runs east-west, VDD and VSS over the spine and all three over the rows, so
# that the west column's bumps reach its cells beside the rows too (without VDD on M8
# there, the first routed top dropped 3.6% of VDD in the west column).
set bump_pitch 50.0
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch \
    -offset $stripe_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.0 -pitch [expr {$bump_pitch / 4}] -offset 2.0 \
    -nets {VDD_SNS VSS VDD}

proc band {from to nets} {
    global bump_pitch
    set pitch [expr {$bump_pitch / 2}]
    set count [expr {int(floor(($to - $from - 4.0) / $pitch)) + 1}]
    add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 6.0 -pitch $pitch -offset [expr {$from + 2.0}] \
        -number_of_straps $count -nets $nets
}
band $south_row $spine_bottom {VDD_SNS VSS VDD}
band $spine_bottom $north_row {VDD VSS}
band $north_row [expr {$north_row + $partition_height}] {VDD_SNS VSS VDD}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.0 -pitch $bump_pitch -offset 4.0 -nets {VDD VSS VDD_SNS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partition supply pins on M6, joined from the M7 straps above
define_pdn_grid -name partition -macro -cells niamey_chan -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# power-store SRAMs, supply stripes on M4 reached from M5
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VDD_SNS VSS} {
    if {![check_power_grid -net $net]} { error "supply $net is not connected throughout" }
}
