# tclsh tools/equiv.tcl LEVEL NETLIST FOLDER
# Proves NETLIST, written by the layout from the synthesis of LEVEL in the same folder,
# equal to the level's RTL. Exits with the checker's code, so only 0 passes.
lassign $argv level netlist folder
if {$level ne "niamey_chan"} { error "equivalence is set up for niamey_chan only" }
set root [pwd]
set rtl [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set clocks {clk}
set stages [file join [file dirname $netlist] stages]
foreach input [list $netlist $stages] {
    if {![file exists $input]} { error "no $input" }
}

# The checker refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the folder's real path with its inputs one folder below.
file delete -force $folder
file mkdir $folder/in
cd $folder
set work [pwd]
cd $root

# libraries as in synthesis: SS, three flavours, the SRAMs last
set platform $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    lappend libraries $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $platform/fakeram_256x128.lib $platform/fakeram_256x64.lib

# reference from the RTL, without the scan outputs that only layout drives
set sources [concat [lsort [glob $rtl/lib/*.sv]] [lsort [glob $rtl/chan/*.sv]]]
set command [list gatesyn ref --top $level -o $work/in/ref.v --findings $work/in/findings.txt --remove-port scan_out]
foreach library $libraries { lappend command --lib $library }
if {[catch {exec {*}$command {*}$sources >& $work/ref.log}]} {
    error "the reference was not written, see $work/ref.log"
}

# the netlist's copy loses the same outputs, which become plain wires
set file [open $netlist]
set text [read $file]
close $file
if {![regsub {(module [^(]+\([^;]*?)\s+scan_out,} $text {\1} text] ||
    ![regsub {\n\s*output (\[[0-9]+:0\] )?scan_out;} $text "\n wire \\1scan_out;" text]} {
    error "no scan_out port in $netlist"
}
set file [open $work/in/net.v w]
puts -nonewline $file $text
close $file
file copy $stages $work/in/stages

# job
set file [open [file join $root tools/equiv.yaml]]
set job [read $file]
close $file
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [string map [list @TOP@ $level @LIBERTY@ [join $quoted {, }] \
    @CLOCKS@ [join [lmap clock $clocks { string cat ' $clock ' }] {, }] @THREADS@ $threads] $job]
set file [open $work/job.yaml w]
puts -nonewline $file $job
close $file

cd $work
set code [catch {exec eqcheck --config job.yaml >& eqcheck.out} message options]
set status 0
if {$code} {
    set status 1
    lassign [dict get $options -errorcode] kind pid value
    if {$kind eq "CHILDSTATUS"} { set status $value }
}
puts [exec tail -n 3 eqcheck.out]
puts "equivalence of $netlist with the RTL of $level: exit $status"
exit $status
