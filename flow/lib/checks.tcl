# A constraint file is read with its output captured, and a name that matches nothing,
# which the reader only warns about, stops the flow.
proc read_checked_sdc {file} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list read_sdc $file]} message]
    set log [utl::teeStringEnd]
    if {$failed} { error $message }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing).*$} $log]
    if {[llength $unmatched]} {
        error "$file: [llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
    }
}

proc on_track {block layer coordinate} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $patterns} {incr index} {
        lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin count step
        set offset [expr {$coordinate - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} { return 1 }
    }
    return 0
}

# Every macro lies inside the core, overlaps no other, keeps an orientation that
# orientations allows for its master (a dict of master patterns), and has the centre of
# every signal pin on a track of the pin's layer.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach other $placed {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
        set allowed {}
        dict for {pattern orients} $orientations {
            if {[string match $pattern [$master getName]]} { set allowed $orients }
        }
        if {[$inst getOrient] ni $allowed} {
            lappend faults "$name placed [$inst getOrient], not one of [join $allowed {, }]"
        }
        set off 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[lindex [$pin getGeometry] 0] getTechLayer]
            set pin_box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            } else {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
            if {![on_track $block $layer $centre]} {
                if {$off == 0} { lappend faults "$name has [[$iterm getMTerm] getName] off the [$layer getName] tracks" }
                incr off
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $placed] inside the core, apart, upright and on the tracks"
}

# every supply pin of every cell and macro is on a supply net of its kind
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are not connected, such as [join [lrange $loose 0 4] {, }]"
    }
    puts "supplies: every supply pin connected"
}
