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
# feed points, one a bump: written by flow/lib/bump_sources.py from the top's floorplan
sources.VDD = [["M9", 4.000, 25.000], ["M9", 4.000, 125.000], ["M9", 4.000, 225.000], ["M9", 4.000, 325.000], ["M9", 4.000, 425.000], ["M9", 4.000, 525.000], ["M9", 104.000, 325.000], ["M9", 204.000, 325.000], ["M9", 304.000, 325.000], ["M9", 404.000, 325.000], ["M9", 504.000, 325.000], ["M9", 604.000, 325.000]]
sources.VDD_SNS = [["M9", 69.200, 75.000], ["M9", 69.200, 175.000], ["M9", 69.200, 275.000], ["M9", 69.200, 375.000], ["M9", 69.200, 475.000], ["M9", 69.200, 575.000], ["M9", 119.200, 25.000], ["M9", 119.200, 125.000], ["M9", 119.200, 225.000], ["M9", 119.200, 425.000], ["M9", 119.200, 525.000], ["M9", 169.200, 75.000], ["M9", 169.200, 175.000], ["M9", 169.200, 275.000], ["M9", 169.200, 375.000], ["M9", 169.200, 475.000], ["M9", 169.200, 575.000], ["M9", 219.200, 25.000], ["M9", 219.200, 125.000], ["M9", 219.200, 225.000], ["M9", 219.200, 425.000], ["M9", 219.200, 525.000], ["M9", 269.200, 75.000], ["M9", 269.200, 175.000], ["M9", 269.200, 275.000], ["M9", 269.200, 375.000], ["M9", 269.200, 475.000], ["M9", 269.200, 575.000], ["M9", 319.200, 25.000], ["M9", 319.200, 125.000], ["M9", 319.200, 225.000], ["M9", 319.200, 425.000], ["M9", 319.200, 525.000], ["M9", 369.200, 75.000], ["M9", 369.200, 175.000], ["M9", 369.200, 275.000], ["M9", 369.200, 375.000], ["M9", 369.200, 475.000], ["M9", 369.200, 575.000], ["M9", 419.200, 25.000], ["M9", 419.200, 125.000], ["M9", 419.200, 225.000], ["M9", 419.200, 425.000], ["M9", 419.200, 525.000], ["M9", 469.200, 75.000], ["M9", 469.200, 175.000], ["M9", 469.200, 275.000], ["M9", 469.200, 375.000], ["M9", 469.200, 475.000], ["M9", 469.200, 575.000], ["M9", 519.200, 25.000], ["M9", 519.200, 125.000], ["M9", 519.200, 225.000], ["M9", 519.200, 425.000], ["M9", 519.200, 525.000], ["M9", 569.200, 75.000], ["M9", 569.200, 175.000], ["M9", 569.200, 275.000], ["M9", 569.200, 375.000], ["M9", 569.200, 475.000], ["M9", 569.200, 575.000], ["M9", 619.200, 25.000], ["M9", 619.200, 125.000], ["M9", 619.200, 225.000], ["M9", 619.200, 425.000], ["M9", 619.200, 525.000]]
sources.VSS = [["M9", 11.600, 75.000], ["M9", 11.600, 175.000], ["M9", 11.600, 275.000], ["M9", 11.600, 375.000], ["M9", 11.600, 475.000], ["M9", 11.600, 575.000], ["M9", 61.600, 25.000], ["M9", 61.600, 125.000], ["M9", 61.600, 225.000], ["M9", 61.600, 325.000], ["M9", 61.600, 425.000], ["M9", 61.600, 525.000], ["M9", 111.600, 75.000], ["M9", 111.600, 175.000], ["M9", 111.600, 275.000], ["M9", 111.600, 375.000], ["M9", 111.600, 475.000], ["M9", 111.600, 575.000], ["M9", 161.600, 25.000], ["M9", 161.600, 125.000], ["M9", 161.600, 225.000], ["M9", 161.600, 325.000], ["M9", 161.600, 425.000], ["M9", 161.600, 525.000], ["M9", 211.600, 75.000], ["M9", 211.600, 175.000], ["M9", 211.600, 275.000], ["M9", 211.600, 375.000], ["M9", 211.600, 475.000], ["M9", 211.600, 575.000], ["M9", 261.600, 25.000], ["M9", 261.600, 125.000], ["M9", 261.600, 225.000], ["M9", 261.600, 325.000], ["M9", 261.600, 425.000], ["M9", 261.600, 525.000], ["M9", 311.600, 75.000], ["M9", 311.600, 175.000], ["M9", 311.600, 275.000], ["M9", 311.600, 375.000], ["M9", 311.600, 475.000], ["M9", 311.600, 575.000], ["M9", 361.600, 25.000], ["M9", 361.600, 125.000], ["M9", 361.600, 225.000], ["M9", 361.600, 325.000], ["M9", 361.600, 425.000], ["M9", 361.600, 525.000], ["M9", 411.600, 75.000], ["M9", 411.600, 175.000], ["M9", 411.600, 275.000], ["M9", 411.600, 375.000], ["M9", 411.600, 475.000], ["M9", 411.600, 575.000], ["M9", 461.600, 25.000], ["M9", 461.600, 125.000], ["M9", 461.600, 225.000], ["M9", 461.600, 325.000], ["M9", 461.600, 425.000], ["M9", 461.600, 525.000], ["M9", 511.600, 75.000], ["M9", 511.600, 175.000], ["M9", 511.600, 275.000], ["M9", 511.600, 375.000], ["M9", 511.600, 475.000], ["M9", 511.600, 575.000], ["M9", 561.600, 25.000], ["M9", 561.600, 125.000], ["M9", 561.600, 225.000], ["M9", 561.600, 325.000], ["M9", 561.600, 425.000], ["M9", 561.600, 525.000], ["M9", 611.600, 75.000], ["M9", 611.600, 175.000], ["M9", 611.600, 275.000], ["M9", 611.600, 375.000], ["M9", 611.600, 475.000], ["M9", 611.600, 575.000]]

