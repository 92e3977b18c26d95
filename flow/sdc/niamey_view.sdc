# The timing views leave out the driving cell, which would count the slow library's
# buffer into every arc of every corner. The functional constraints set it for every
# input, so the command is passed over while they are read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] niamey_func.sdc]
} finally {
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
}
