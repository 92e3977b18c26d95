# tclsh tests/scan/cell_models.tcl OUT MODEL..
# The kit ships models of its RVT cells only. This writes them once for each threshold
# flavour into OUT/asap7_cells.v, renamed, without the cells that the given models define.
set out [lindex $argv 0]
set models [lrange $argv 1 end]
set kit $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob $kit/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $kit/empty.v

# cells the project models itself
set own {}
foreach file $models {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> name]} { lappend own $name }
    }
    close $handle
}

file mkdir $out
set result [open $out/asap7_cells.v.new w]
set modules 0
foreach flavour {R L SL} {
    foreach file $sources {
        set handle [open $file]
        set skipping 0
        foreach line [split [read $handle] \n] {
            set line [regsub -all {_ASAP7_75t_R\M} $line _ASAP7_75t_$flavour]
            if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
                set skipping [expr {$name in $own}]
                if {!$skipping} { incr modules }
            }
            if {!$skipping} { puts $result $line }
            if {$skipping && [regexp {^\s*endmodule} $line]} { set skipping 0 }
        }
        close $handle
    }
}
close $result
file rename -force $out/asap7_cells.v.new $out/asap7_cells.v
puts "cell models: $modules modules in $out/asap7_cells.v"
