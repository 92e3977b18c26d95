# The outer edge (cell stream) is at the top of the outline, the inner edge facing the
# spine at the bottom. Data flows down: division under the outer edge, the two grid banks
# in the middle, then statistics, lanes and regenerator along the inner edge.
#
# Each bank is two columns of two SRAMs whose pin edges face each other across a channel
# that holds the bank's write, read and hold-buffer logic:
#
#   | bank 0 MY > channel < bank 0 R0 | bank 1 MY > channel < bank 1 R0 |
#
# The outer columns sit flush with the core and the middle two back to back, so no row
# between a macro and the edge is too narrow for taps.

set block [ord::get_db_block]
set grid_srams {}
set table_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend grid_srams $inst }
        fakeram_256x64 { lappend table_srams $inst }
    }
}
if {[llength $grid_srams] != 8 || [llength $table_srams] != 1} {
    error "expected eight grid SRAMs and one table SRAM, found [llength $grid_srams] and [llength $table_srams]"
}

# bank by name where the RTL names it, else in name order
proc bank_of {inst} {
    if {[regexp {bank_?\[?([01])} [$inst getName] -> bank]} { return $bank }
    return -1
}
set banks {{} {}}
set named [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $grid_srams]
set position 0
foreach inst $named {
    set bank [bank_of $inst]
    if {$bank < 0} { set bank [expr {$position / 4}] }
    lset banks $bank [concat [lindex $banks $bank] [list $inst]]
    incr position
}
foreach bank {0 1} {
    if {[llength [lindex $banks $bank]] != 4} { error "bank $bank has [llength [lindex $banks $bank]] SRAMs" }
}

set master [[lindex $grid_srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set table_height [ord::dbu_to_microns [[[lindex $table_srams 0] getMaster] getHeight]]

# Stacked SRAMs keep a gap of nine M4 tracks, since a wire to the upper one's first pin
# otherwise passes the lower one's edge under the M4 spacing. Routing is blocked in the
# gap, so that no wire is led between the two.
set stack_gap 0.432

# The spare height is split one part outer (division) to two parts inner (statistics,
# lanes, regenerator), which hold most of the logic outside the banks.
set channel [expr {($width - 4 * $sram_width) / 2}]
set spare [expr {$height - 2 * $sram_height - $stack_gap}]
set grid_bottom [expr {$margin_y + floor($spare * 2.0 / 3.0 / 2.16) * 2.16}]
set columns [list \
    [list $margin_x MY] \
    [list [expr {$margin_x + $sram_width + $channel}] R0] \
    [list [expr {$margin_x + 2 * $sram_width + $channel}] MY] \
    [list [expr {$margin_x + $width - $sram_width}] R0]]

foreach bank {0 1} {
    set members [lindex $banks $bank]
    foreach index {0 1 2 3} {
        lassign [lindex $columns [expr {2 * $bank + $index / 2}]] x orient
        set y [expr {$grid_bottom + ($index % 2) * ($sram_height + $stack_gap)}]
        place_macro -macro_name [[lindex $members $index] getName] -location [list $x $y] -orientation $orient
    }
    foreach column {0 1} {
        set x [ord::microns_to_dbu [lindex $columns [expr {2 * $bank + $column}] 0]]
        set low [ord::microns_to_dbu [expr {$grid_bottom + $sram_height}]]
        set high [ord::microns_to_dbu [expr {$grid_bottom + $sram_height + $stack_gap}]]
        foreach layer {M1 M2 M3 M4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                $x $low [expr {$x + [$master getWidth]}] $high
        }
    }
}

# The regenerator's table sits in the west corner of the inner edge, pins facing east.
place_macro -macro_name [[lindex $table_srams 0] getName] -location [list $margin_x $margin_y] -orientation MY

foreach inst [concat $grid_srams $table_srams] {
    $inst setPlacementStatus FIRM
}
