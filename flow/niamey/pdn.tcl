# Supplies: VDD for the always-on top, VDD_SNS for the partitions (their VDD pin), VSS shared.
add_global_connection -net VDD_SNS -inst_pattern {^u_chan[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_chan[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Bumps stand on a 50 um pitch: VDD over the spine and the west column, VDD_SNS over the
# partitions, VSS between them. M9 runs north-south with one strap of each net per bump
# column. Outside the partitions M7 carries all three nets and M8 carries VDD and VSS, in
# bands over the spine, the rows and the strips, so that the west column's bumps reach its
# cells beside the rows too (without VDD on M8 there, the first routed top dropped 3.6% of
# VDD in the west column).
set bump_pitch 50.0
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch \
    -offset $stripe_offset -nets {VDD VSS}
# The M6 pair must keep clear of the partitions' long edges, where their own M6 lies: the
# first offset from 0.513 um, in whole rows so that the spine's pin access stays as it is,
# that leaves 0.15 um to every partition edge.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set row_edges [list $south_row $spine_bottom $north_row [expr {$north_row + $partition_height}]]
proc m6_clearance {offset width spacing pitch edges} {
    set clearance inf
    foreach edge $edges {
        foreach centre [list $offset [expr {$offset + $width + $spacing}]] {
            set distance [expr {fmod($edge - $centre + 1000 * $pitch, $pitch)}]
            set distance [expr {min($distance, $pitch - $distance) - $width / 2}]
            set clearance [expr {min($clearance, $distance)}]
        }
    }
    return $clearance
}
set m6_steps 0
while {[m6_clearance $m6_offset $m6_width $m6_spacing $m6_pitch $row_edges] < 0.15} {
    if {[incr m6_steps] * 0.54 >= $m6_pitch} { error "pdn: no M6 offset leaves 0.15 um to the partitions' edges" }
    set m6_offset [expr {$m6_offset + 0.54}]
}
puts [format "pdn: M6 pairs at offset %.3f um" $m6_offset]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.0 -pitch [expr {$bump_pitch / 4}] -offset 2.0 \
    -nets {VDD_SNS VSS VDD}

proc band {from to pitch} {
    set count [expr {max(1, int(floor(($to - $from - 4.0) / $pitch)) + 1)}]
    add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $pitch -offset [expr {$from + 2.0}] \
        -number_of_straps $count -nets {VDD VSS}
}
band 0 $south_row [expr {$bump_pitch / 2}]
band $south_row $spine_bottom [expr {$bump_pitch / 2}]
band $spine_bottom $north_row [expr {$bump_pitch / 4}]
band $north_row [expr {$north_row + $partition_height}] [expr {$bump_pitch / 2}]
band [expr {$north_row + $partition_height}] $die_height [expr {$bump_pitch / 2}]

# one VDD_SNS band along the spine joins the partitions' grids into one net
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $bump_pitch -offset [expr {$spine_bottom + 9.0}] \
    -number_of_straps 1 -nets {VDD_SNS}

# The VSS bumps stand at the grid's corners, so a VSS strap passes 4 um to each side of a corner,
# under the bump's pad. The package has no bumps on the die's edges, and the west column's
# cells reach the bumps on its east edge through the strap at 46 um.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.0 -pitch $bump_pitch -offset 4.0 -nets {VSS VDD VDD_SNS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -offset [expr {$bump_pitch / 2}] -nets {VDD}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -offset [expr {$bump_pitch - 4.0}] -nets {VSS}

# The east channel beside the rows holds the residual ports' buffers, 150 um from the
# spine's bumps, and gets a VDD strap on M7 and on M9 of its own.
set east_left [expr {[lindex $columns 3] + $partition_width}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $bump_pitch -offset [expr {$east_left + 2.7}] \
    -number_of_straps 1 -nets {VDD}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -offset [expr {($east_left + $die_width) / 2}] \
    -number_of_straps 1 -nets {VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over a partition the grid carries VDD_SNS and VSS alone, since no top cell stands there.
# The sign-off's solver feeds each of the partition's M6 pins at its middle, so each net
# has an M7 strap 0.4 um from the partition's centre line, and the M8 bands lie beside
# their own net's pins, so that a pin's current rises to M8 without running along M7.
set partition [[ord::get_db] findMaster niamey_chan]
proc pin_centres {master name} {
    set centres {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [lsort -real $centres]
}
set supply_pins [pin_centres $partition VDD]
set ground_pins [pin_centres $partition VSS]
set pin_pitch [expr {[lindex $supply_pins 1] - [lindex $supply_pins 0]}]

set strap_pitch 2.5
set strap_offset [expr {fmod($partition_width / 2 - 0.4, $strap_pitch)}]
set band_width 1.6
set band_shift [expr {$pin_pitch / 4}]
foreach orient {R0 MX} {
    set supply [lindex $supply_pins 0]
    set ground [lindex $ground_pins 0]
    if {$orient eq "MX"} {
        set supply [expr {$partition_height - $supply}]
        set ground [expr {$partition_height - $ground}]
    }
    set pair [expr {($supply + $ground) / 2}]
    set side [expr {$supply > $ground ? 1 : -1}]
    set supply_band [expr {fmod($pair + $side * $band_shift + $pin_pitch, $pin_pitch)}]
    set ground_band [expr {fmod($pair - $side * $band_shift + $pin_pitch, $pin_pitch)}]
    if {$supply_band < $ground_band} {
        set nets {VDD_SNS VSS}
        set first $supply_band
    } else {
        set nets {VSS VDD_SNS}
        set first $ground_band
    }
    define_pdn_grid -name partition_$orient -macro -cells niamey_chan -orient $orient -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_stripe -grid partition_$orient -layer M7 -width 0.544 -spacing 0.256 -pitch $strap_pitch \
        -offset $strap_offset -nets {VDD_SNS VSS}
    add_pdn_stripe -grid partition_$orient -layer M8 -width $band_width \
        -spacing [expr {$pin_pitch / 2 - $band_width}] -pitch $pin_pitch -offset $first -nets $nets
    add_pdn_connect -grid partition_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid partition_$orient -layers {M7 M8}
    add_pdn_connect -grid partition_$orient -layers {M8 M9} -cut_pitch 0.114
}

# power-store SRAMs, supply stripes on M4 reached from M5
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VDD_SNS VSS} {
    if {![check_power_grid -net $net]} { error "supply $net is not connected throughout" }
}
