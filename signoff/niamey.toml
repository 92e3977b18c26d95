include = "signoff/niamey.limits.toml"
design = "design.json"

[files]
synth = "build/flow/niamey/synth.v"
def = "build/flow/niamey/final.def"
gds = "build/flow/niamey/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/lib/sim/fakeram_256x64.v"]

[[macro]]
name = "niamey_chan"
lef = "build/flow/niamey_chan/views/niamey_chan.lef"
gds = "build/flow/niamey_chan/final.gds"
lib = { slow = "build/flow/niamey_chan/views/niamey_chan_SS.lib", typical = "build/flow/niamey_chan/views/niamey_chan_TT.lib", fast = "build/flow/niamey_chan/views/niamey_chan_FF.lib" }

# scan ports shift at 100 MHz from the tester, half the period each side
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; scan_en is low in functional mode"

[[mode]]
name = "func"
sdc = ["flow/sdc/niamey_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/niamey_scan_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the block reset is asserted asynchronously and released through the top's synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["sns_iso_en", "sns_pgood"]
reason = "power-control levels from the radio unit's power manager, asynchronous to clk"

[power]
workload = "test=workload"
from_ns = "vdd_peak_start_ns"
to_ns = "vdd_peak_end_ns"
