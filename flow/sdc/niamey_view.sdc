# The timing views leave out the driving cell, which would count the slow library's
# buffer into every arc of every corner.
set skip_driving_cell 1
source [file join [file dirname [info script]] niamey_func.sdc]

# The release of the reset synchroniser is a false path to the gated readies and valids, which
# a Liberty view cannot hold, so its clock arc is cut here. Its asynchronous clear still
# reaches the ports.
# The flop is found by its clock pin, since synthesis names its tie cells after it.
set_disable_timing -from CLK -to QN [get_cells -of_objects [get_pins {u_reset_sync/stages[1]*/CLK}]]
