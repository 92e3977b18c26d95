# A cell that stands outside its group's fence leaves the group, and one that stands
# inside a fence joins that fence's group, so that legalizing keeps new buffers where
# repair or the tree builder put them.
proc regroup_by_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} continue
        foreach box [[$group getRegion] getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    set left 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [centre $inst] x y
        set fence NULL
        foreach entry $fences {
            lassign $entry group low_x low_y high_x high_y
            if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
                set fence $group
                break
            }
        }
        set member [$inst getGroup]
        if {$member eq $fence} continue
        if {$member ne "NULL"} {
            $member removeInst $inst
            incr left
        }
        if {$fence ne "NULL"} {
            $fence addInst $inst
            incr joined
        }
    }
    puts "groups: $left cells left a group, $joined joined one"
}
