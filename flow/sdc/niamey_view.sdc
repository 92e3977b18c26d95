# The timing views leave out the driving cell, which would count the slow library's
# buffer into every arc of every corner.
set skip_driving_cell 1
source [file join [file dirname [info script]] niamey_func.sdc]
