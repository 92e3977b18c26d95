include = "signoff/niamey_chan.limits.toml"
design = "designs/niamey_chan.json"

[files]
synth = "build/flow/niamey_chan/synth.v"
def = "build/flow/niamey_chan/final.def"
gds = "build/flow/niamey_chan/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/lib/sim/fakeram_256x64.v"]

# budgets derived from the top's floorplan (Niamey-SIC floorplan and clocking, partition port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; scan_en is low in functional mode"

[[mode]]
name = "func"
sdc = ["flow/sdc/niamey_chan_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/niamey_chan_scan_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "vdd_sns_peak_start_ns"
to_ns = "vdd_sns_peak_end_ns"
