source flow/niamey/setup.tcl
read_platform SS $macros $blocks
load_stage $level global_place
read_flow_constraints $level
set_layers $signal_top
dont_use_cells

set block [ord::get_db_block]

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design
save_stage $level repair

# Repair gives a new buffer the group of the cell that it serves, wherever it stands, and
# the legalizer keeps every cell inside its group's box and every other cell out of it. So
# before legalizing, each cell that stands outside its group's box leaves that group, and
# each cell inside a box joins that box's group.
proc fence_of {x y} {
    global fences
    foreach fence $fences {
        lassign $fence group left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return $group }
    }
    return NULL
}

set fences {}
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set joined 0
set left_group 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set group [fence_of {*}[centre $inst]]
    set member [$inst getGroup]
    if {$member eq $group} continue
    if {$member ne "NULL"} {
        $member removeInst $inst
        incr left_group
    }
    if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
    }
}
puts "groups: $left_group repair cells left a group, $joined joined one"

detailed_placement
optimize_mirroring
check_placement
check_supplies
estimate_parasitics -placement
report_stage $level place
save_stage $level place
