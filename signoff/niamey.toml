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

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb[3]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers sit at word addresses and no field reaches bits 31 to 24, so the low address bits, those data bits and their byte strobe are ignored, as the register map says"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register map says"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs reach only the scan flops' scan data, which scan_en, held at 0 in this mode, leaves unselected; the chains are shifted in the project's own scan flush simulation"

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
# each partition counts with its own sign-off run of the same build, which make signoff runs first
# feed points, five along each bump's pad: written by flow/lib/bump_sources.py from the top's floorplan
sources.VDD = [["M9", 25.000, 17.000], ["M9", 25.000, 21.000], ["M9", 25.000, 25.000], ["M9", 25.000, 29.000], ["M9", 25.000, 33.000], ["M9", 25.000, 67.000], ["M9", 25.000, 71.000], ["M9", 25.000, 75.000], ["M9", 25.000, 79.000], ["M9", 25.000, 83.000], ["M9", 25.000, 117.000], ["M9", 25.000, 121.000], ["M9", 25.000, 125.000], ["M9", 25.000, 129.000], ["M9", 25.000, 133.000], ["M9", 25.000, 167.000], ["M9", 25.000, 171.000], ["M9", 25.000, 175.000], ["M9", 25.000, 179.000], ["M9", 25.000, 183.000], ["M9", 25.000, 217.000], ["M9", 25.000, 221.000], ["M9", 25.000, 225.000], ["M9", 25.000, 229.000], ["M9", 25.000, 233.000], ["M9", 25.000, 267.000], ["M9", 25.000, 271.000], ["M9", 25.000, 275.000], ["M9", 25.000, 279.000], ["M9", 25.000, 283.000], ["M9", 25.000, 317.000], ["M9", 25.000, 321.000], ["M9", 25.000, 325.000], ["M9", 25.000, 329.000], ["M9", 25.000, 333.000], ["M9", 25.000, 367.000], ["M9", 25.000, 371.000], ["M9", 25.000, 375.000], ["M9", 25.000, 379.000], ["M9", 25.000, 383.000], ["M9", 25.000, 417.000], ["M9", 25.000, 421.000], ["M9", 25.000, 425.000], ["M9", 25.000, 429.000], ["M9", 25.000, 433.000], ["M9", 25.000, 467.000], ["M9", 25.000, 471.000], ["M9", 25.000, 475.000], ["M9", 25.000, 479.000], ["M9", 25.000, 483.000], ["M9", 25.000, 517.000], ["M9", 25.000, 521.000], ["M9", 25.000, 525.000], ["M9", 25.000, 529.000], ["M9", 25.000, 533.000], ["M9", 25.000, 567.000], ["M9", 25.000, 571.000], ["M9", 25.000, 575.000], ["M9", 25.000, 579.000], ["M9", 25.000, 583.000], ["M9", 25.000, 617.000], ["M9", 25.000, 621.000], ["M9", 25.000, 625.000], ["M9", 25.000, 629.000], ["M9", 25.000, 633.000], ["M9", 75.000, 317.000], ["M9", 75.000, 321.000], ["M9", 75.000, 325.000], ["M9", 75.000, 329.000], ["M9", 75.000, 333.000], ["M9", 125.000, 317.000], ["M9", 125.000, 321.000], ["M9", 125.000, 325.000], ["M9", 125.000, 329.000], ["M9", 125.000, 333.000], ["M9", 175.000, 317.000], ["M9", 175.000, 321.000], ["M9", 175.000, 325.000], ["M9", 175.000, 329.000], ["M9", 175.000, 333.000], ["M9", 225.000, 317.000], ["M9", 225.000, 321.000], ["M9", 225.000, 325.000], ["M9", 225.000, 329.000], ["M9", 225.000, 333.000], ["M9", 275.000, 317.000], ["M9", 275.000, 321.000], ["M9", 275.000, 325.000], ["M9", 275.000, 329.000], ["M9", 275.000, 333.000], ["M9", 325.000, 317.000], ["M9", 325.000, 321.000], ["M9", 325.000, 325.000], ["M9", 325.000, 329.000], ["M9", 325.000, 333.000], ["M9", 375.000, 317.000], ["M9", 375.000, 321.000], ["M9", 375.000, 325.000], ["M9", 375.000, 329.000], ["M9", 375.000, 333.000], ["M9", 425.000, 317.000], ["M9", 425.000, 321.000], ["M9", 425.000, 325.000], ["M9", 425.000, 329.000], ["M9", 425.000, 333.000], ["M9", 475.000, 317.000], ["M9", 475.000, 321.000], ["M9", 475.000, 325.000], ["M9", 475.000, 329.000], ["M9", 475.000, 333.000], ["M9", 525.000, 317.000], ["M9", 525.000, 321.000], ["M9", 525.000, 325.000], ["M9", 525.000, 329.000], ["M9", 525.000, 333.000], ["M9", 575.000, 317.000], ["M9", 575.000, 321.000], ["M9", 575.000, 325.000], ["M9", 575.000, 329.000], ["M9", 575.000, 333.000], ["M9", 625.000, 317.000], ["M9", 625.000, 321.000], ["M9", 625.000, 325.000], ["M9", 625.000, 329.000], ["M9", 625.000, 333.000]]
sources.VDD_SNS = [["M9", 69.200, 17.000], ["M9", 69.200, 21.000], ["M9", 69.200, 25.000], ["M9", 69.200, 29.000], ["M9", 69.200, 33.000], ["M9", 69.200, 67.000], ["M9", 69.200, 71.000], ["M9", 69.200, 75.000], ["M9", 69.200, 79.000], ["M9", 69.200, 83.000], ["M9", 69.200, 117.000], ["M9", 69.200, 121.000], ["M9", 69.200, 125.000], ["M9", 69.200, 129.000], ["M9", 69.200, 133.000], ["M9", 69.200, 167.000], ["M9", 69.200, 171.000], ["M9", 69.200, 175.000], ["M9", 69.200, 179.000], ["M9", 69.200, 183.000], ["M9", 69.200, 217.000], ["M9", 69.200, 221.000], ["M9", 69.200, 225.000], ["M9", 69.200, 229.000], ["M9", 69.200, 233.000], ["M9", 69.200, 267.000], ["M9", 69.200, 271.000], ["M9", 69.200, 275.000], ["M9", 69.200, 279.000], ["M9", 69.200, 283.000], ["M9", 69.200, 367.000], ["M9", 69.200, 371.000], ["M9", 69.200, 375.000], ["M9", 69.200, 379.000], ["M9", 69.200, 383.000], ["M9", 69.200, 417.000], ["M9", 69.200, 421.000], ["M9", 69.200, 425.000], ["M9", 69.200, 429.000], ["M9", 69.200, 433.000], ["M9", 69.200, 467.000], ["M9", 69.200, 471.000], ["M9", 69.200, 475.000], ["M9", 69.200, 479.000], ["M9", 69.200, 483.000], ["M9", 69.200, 517.000], ["M9", 69.200, 521.000], ["M9", 69.200, 525.000], ["M9", 69.200, 529.000], ["M9", 69.200, 533.000], ["M9", 69.200, 567.000], ["M9", 69.200, 571.000], ["M9", 69.200, 575.000], ["M9", 69.200, 579.000], ["M9", 69.200, 583.000], ["M9", 69.200, 617.000], ["M9", 69.200, 621.000], ["M9", 69.200, 625.000], ["M9", 69.200, 629.000], ["M9", 69.200, 633.000], ["M9", 119.200, 17.000], ["M9", 119.200, 21.000], ["M9", 119.200, 25.000], ["M9", 119.200, 29.000], ["M9", 119.200, 33.000], ["M9", 119.200, 67.000], ["M9", 119.200, 71.000], ["M9", 119.200, 75.000], ["M9", 119.200, 79.000], ["M9", 119.200, 83.000], ["M9", 119.200, 117.000], ["M9", 119.200, 121.000], ["M9", 119.200, 125.000], ["M9", 119.200, 129.000], ["M9", 119.200, 133.000], ["M9", 119.200, 167.000], ["M9", 119.200, 171.000], ["M9", 119.200, 175.000], ["M9", 119.200, 179.000], ["M9", 119.200, 183.000], ["M9", 119.200, 217.000], ["M9", 119.200, 221.000], ["M9", 119.200, 225.000], ["M9", 119.200, 229.000], ["M9", 119.200, 233.000], ["M9", 119.200, 267.000], ["M9", 119.200, 271.000], ["M9", 119.200, 275.000], ["M9", 119.200, 279.000], ["M9", 119.200, 283.000], ["M9", 119.200, 367.000], ["M9", 119.200, 371.000], ["M9", 119.200, 375.000], ["M9", 119.200, 379.000], ["M9", 119.200, 383.000], ["M9", 119.200, 417.000], ["M9", 119.200, 421.000], ["M9", 119.200, 425.000], ["M9", 119.200, 429.000], ["M9", 119.200, 433.000], ["M9", 119.200, 467.000], ["M9", 119.200, 471.000], ["M9", 119.200, 475.000], ["M9", 119.200, 479.000], ["M9", 119.200, 483.000], ["M9", 119.200, 517.000], ["M9", 119.200, 521.000], ["M9", 119.200, 525.000], ["M9", 119.200, 529.000], ["M9", 119.200, 533.000], ["M9", 119.200, 567.000], ["M9", 119.200, 571.000], ["M9", 119.200, 575.000], ["M9", 119.200, 579.000], ["M9", 119.200, 583.000], ["M9", 119.200, 617.000], ["M9", 119.200, 621.000], ["M9", 119.200, 625.000], ["M9", 119.200, 629.000], ["M9", 119.200, 633.000], ["M9", 169.200, 17.000], ["M9", 169.200, 21.000], ["M9", 169.200, 25.000], ["M9", 169.200, 29.000], ["M9", 169.200, 33.000], ["M9", 169.200, 67.000], ["M9", 169.200, 71.000], ["M9", 169.200, 75.000], ["M9", 169.200, 79.000], ["M9", 169.200, 83.000], ["M9", 169.200, 117.000], ["M9", 169.200, 121.000], ["M9", 169.200, 125.000], ["M9", 169.200, 129.000], ["M9", 169.200, 133.000], ["M9", 169.200, 167.000], ["M9", 169.200, 171.000], ["M9", 169.200, 175.000], ["M9", 169.200, 179.000], ["M9", 169.200, 183.000], ["M9", 169.200, 217.000], ["M9", 169.200, 221.000], ["M9", 169.200, 225.000], ["M9", 169.200, 229.000], ["M9", 169.200, 233.000], ["M9", 169.200, 267.000], ["M9", 169.200, 271.000], ["M9", 169.200, 275.000], ["M9", 169.200, 279.000], ["M9", 169.200, 283.000], ["M9", 169.200, 367.000], ["M9", 169.200, 371.000], ["M9", 169.200, 375.000], ["M9", 169.200, 379.000], ["M9", 169.200, 383.000], ["M9", 169.200, 417.000], ["M9", 169.200, 421.000], ["M9", 169.200, 425.000], ["M9", 169.200, 429.000], ["M9", 169.200, 433.000], ["M9", 169.200, 467.000], ["M9", 169.200, 471.000], ["M9", 169.200, 475.000], ["M9", 169.200, 479.000], ["M9", 169.200, 483.000], ["M9", 169.200, 517.000], ["M9", 169.200, 521.000], ["M9", 169.200, 525.000], ["M9", 169.200, 529.000], ["M9", 169.200, 533.000], ["M9", 169.200, 567.000], ["M9", 169.200, 571.000], ["M9", 169.200, 575.000], ["M9", 169.200, 579.000], ["M9", 169.200, 583.000], ["M9", 169.200, 617.000], ["M9", 169.200, 621.000], ["M9", 169.200, 625.000], ["M9", 169.200, 629.000], ["M9", 169.200, 633.000], ["M9", 219.200, 17.000], ["M9", 219.200, 21.000], ["M9", 219.200, 25.000], ["M9", 219.200, 29.000], ["M9", 219.200, 33.000], ["M9", 219.200, 67.000], ["M9", 219.200, 71.000], ["M9", 219.200, 75.000], ["M9", 219.200, 79.000], ["M9", 219.200, 83.000], ["M9", 219.200, 117.000], ["M9", 219.200, 121.000], ["M9", 219.200, 125.000], ["M9", 219.200, 129.000], ["M9", 219.200, 133.000], ["M9", 219.200, 167.000], ["M9", 219.200, 171.000], ["M9", 219.200, 175.000], ["M9", 219.200, 179.000], ["M9", 219.200, 183.000], ["M9", 219.200, 217.000], ["M9", 219.200, 221.000], ["M9", 219.200, 225.000], ["M9", 219.200, 229.000], ["M9", 219.200, 233.000], ["M9", 219.200, 267.000], ["M9", 219.200, 271.000], ["M9", 219.200, 275.000], ["M9", 219.200, 279.000], ["M9", 219.200, 283.000], ["M9", 219.200, 367.000], ["M9", 219.200, 371.000], ["M9", 219.200, 375.000], ["M9", 219.200, 379.000], ["M9", 219.200, 383.000], ["M9", 219.200, 417.000], ["M9", 219.200, 421.000], ["M9", 219.200, 425.000], ["M9", 219.200, 429.000], ["M9", 219.200, 433.000], ["M9", 219.200, 467.000], ["M9", 219.200, 471.000], ["M9", 219.200, 475.000], ["M9", 219.200, 479.000], ["M9", 219.200, 483.000], ["M9", 219.200, 517.000], ["M9", 219.200, 521.000], ["M9", 219.200, 525.000], ["M9", 219.200, 529.000], ["M9", 219.200, 533.000], ["M9", 219.200, 567.000], ["M9", 219.200, 571.000], ["M9", 219.200, 575.000], ["M9", 219.200, 579.000], ["M9", 219.200, 583.000], ["M9", 219.200, 617.000], ["M9", 219.200, 621.000], ["M9", 219.200, 625.000], ["M9", 219.200, 629.000], ["M9", 219.200, 633.000], ["M9", 269.200, 17.000], ["M9", 269.200, 21.000], ["M9", 269.200, 25.000], ["M9", 269.200, 29.000], ["M9", 269.200, 33.000], ["M9", 269.200, 67.000], ["M9", 269.200, 71.000], ["M9", 269.200, 75.000], ["M9", 269.200, 79.000], ["M9", 269.200, 83.000], ["M9", 269.200, 117.000], ["M9", 269.200, 121.000], ["M9", 269.200, 125.000], ["M9", 269.200, 129.000], ["M9", 269.200, 133.000], ["M9", 269.200, 167.000], ["M9", 269.200, 171.000], ["M9", 269.200, 175.000], ["M9", 269.200, 179.000], ["M9", 269.200, 183.000], ["M9", 269.200, 217.000], ["M9", 269.200, 221.000], ["M9", 269.200, 225.000], ["M9", 269.200, 229.000], ["M9", 269.200, 233.000], ["M9", 269.200, 267.000], ["M9", 269.200, 271.000], ["M9", 269.200, 275.000], ["M9", 269.200, 279.000], ["M9", 269.200, 283.000], ["M9", 269.200, 367.000], ["M9", 269.200, 371.000], ["M9", 269.200, 375.000], ["M9", 269.200, 379.000], ["M9", 269.200, 383.000], ["M9", 269.200, 417.000], ["M9", 269.200, 421.000], ["M9", 269.200, 425.000], ["M9", 269.200, 429.000], ["M9", 269.200, 433.000], ["M9", 269.200, 467.000], ["M9", 269.200, 471.000], ["M9", 269.200, 475.000], ["M9", 269.200, 479.000], ["M9", 269.200, 483.000], ["M9", 269.200, 517.000], ["M9", 269.200, 521.000], ["M9", 269.200, 525.000], ["M9", 269.200, 529.000], ["M9", 269.200, 533.000], ["M9", 269.200, 567.000], ["M9", 269.200, 571.000], ["M9", 269.200, 575.000], ["M9", 269.200, 579.000], ["M9", 269.200, 583.000], ["M9", 269.200, 617.000], ["M9", 269.200, 621.000], ["M9", 269.200, 625.000], ["M9", 269.200, 629.000], ["M9", 269.200, 633.000], ["M9", 319.200, 17.000], ["M9", 319.200, 21.000], ["M9", 319.200, 25.000], ["M9", 319.200, 29.000], ["M9", 319.200, 33.000], ["M9", 319.200, 67.000], ["M9", 319.200, 71.000], ["M9", 319.200, 75.000], ["M9", 319.200, 79.000], ["M9", 319.200, 83.000], ["M9", 319.200, 117.000], ["M9", 319.200, 121.000], ["M9", 319.200, 125.000], ["M9", 319.200, 129.000], ["M9", 319.200, 133.000], ["M9", 319.200, 167.000], ["M9", 319.200, 171.000], ["M9", 319.200, 175.000], ["M9", 319.200, 179.000], ["M9", 319.200, 183.000], ["M9", 319.200, 217.000], ["M9", 319.200, 221.000], ["M9", 319.200, 225.000], ["M9", 319.200, 229.000], ["M9", 319.200, 233.000], ["M9", 319.200, 267.000], ["M9", 319.200, 271.000], ["M9", 319.200, 275.000], ["M9", 319.200, 279.000], ["M9", 319.200, 283.000], ["M9", 319.200, 367.000], ["M9", 319.200, 371.000], ["M9", 319.200, 375.000], ["M9", 319.200, 379.000], ["M9", 319.200, 383.000], ["M9", 319.200, 417.000], ["M9", 319.200, 421.000], ["M9", 319.200, 425.000], ["M9", 319.200, 429.000], ["M9", 319.200, 433.000], ["M9", 319.200, 467.000], ["M9", 319.200, 471.000], ["M9", 319.200, 475.000], ["M9", 319.200, 479.000], ["M9", 319.200, 483.000], ["M9", 319.200, 517.000], ["M9", 319.200, 521.000], ["M9", 319.200, 525.000], ["M9", 319.200, 529.000], ["M9", 319.200, 533.000], ["M9", 319.200, 567.000], ["M9", 319.200, 571.000], ["M9", 319.200, 575.000], ["M9", 319.200, 579.000], ["M9", 319.200, 583.000], ["M9", 319.200, 617.000], ["M9", 319.200, 621.000], ["M9", 319.200, 625.000], ["M9", 319.200, 629.000], ["M9", 319.200, 633.000], ["M9", 369.200, 17.000], ["M9", 369.200, 21.000], ["M9", 369.200, 25.000], ["M9", 369.200, 29.000], ["M9", 369.200, 33.000], ["M9", 369.200, 67.000], ["M9", 369.200, 71.000], ["M9", 369.200, 75.000], ["M9", 369.200, 79.000], ["M9", 369.200, 83.000], ["M9", 369.200, 117.000], ["M9", 369.200, 121.000], ["M9", 369.200, 125.000], ["M9", 369.200, 129.000], ["M9", 369.200, 133.000], ["M9", 369.200, 167.000], ["M9", 369.200, 171.000], ["M9", 369.200, 175.000], ["M9", 369.200, 179.000], ["M9", 369.200, 183.000], ["M9", 369.200, 217.000], ["M9", 369.200, 221.000], ["M9", 369.200, 225.000], ["M9", 369.200, 229.000], ["M9", 369.200, 233.000], ["M9", 369.200, 267.000], ["M9", 369.200, 271.000], ["M9", 369.200, 275.000], ["M9", 369.200, 279.000], ["M9", 369.200, 283.000], ["M9", 369.200, 367.000], ["M9", 369.200, 371.000], ["M9", 369.200, 375.000], ["M9", 369.200, 379.000], ["M9", 369.200, 383.000], ["M9", 369.200, 417.000], ["M9", 369.200, 421.000], ["M9", 369.200, 425.000], ["M9", 369.200, 429.000], ["M9", 369.200, 433.000], ["M9", 369.200, 467.000], ["M9", 369.200, 471.000], ["M9", 369.200, 475.000], ["M9", 369.200, 479.000], ["M9", 369.200, 483.000], ["M9", 369.200, 517.000], ["M9", 369.200, 521.000], ["M9", 369.200, 525.000], ["M9", 369.200, 529.000], ["M9", 369.200, 533.000], ["M9", 369.200, 567.000], ["M9", 369.200, 571.000], ["M9", 369.200, 575.000], ["M9", 369.200, 579.000], ["M9", 369.200, 583.000], ["M9", 369.200, 617.000], ["M9", 369.200, 621.000], ["M9", 369.200, 625.000], ["M9", 369.200, 629.000], ["M9", 369.200, 633.000], ["M9", 419.200, 17.000], ["M9", 419.200, 21.000], ["M9", 419.200, 25.000], ["M9", 419.200, 29.000], ["M9", 419.200, 33.000], ["M9", 419.200, 67.000], ["M9", 419.200, 71.000], ["M9", 419.200, 75.000], ["M9", 419.200, 79.000], ["M9", 419.200, 83.000], ["M9", 419.200, 117.000], ["M9", 419.200, 121.000], ["M9", 419.200, 125.000], ["M9", 419.200, 129.000], ["M9", 419.200, 133.000], ["M9", 419.200, 167.000], ["M9", 419.200, 171.000], ["M9", 419.200, 175.000], ["M9", 419.200, 179.000], ["M9", 419.200, 183.000], ["M9", 419.200, 217.000], ["M9", 419.200, 221.000], ["M9", 419.200, 225.000], ["M9", 419.200, 229.000], ["M9", 419.200, 233.000], ["M9", 419.200, 267.000], ["M9", 419.200, 271.000], ["M9", 419.200, 275.000], ["M9", 419.200, 279.000], ["M9", 419.200, 283.000], ["M9", 419.200, 367.000], ["M9", 419.200, 371.000], ["M9", 419.200, 375.000], ["M9", 419.200, 379.000], ["M9", 419.200, 383.000], ["M9", 419.200, 417.000], ["M9", 419.200, 421.000], ["M9", 419.200, 425.000], ["M9", 419.200, 429.000], ["M9", 419.200, 433.000], ["M9", 419.200, 467.000], ["M9", 419.200, 471.000], ["M9", 419.200, 475.000], ["M9", 419.200, 479.000], ["M9", 419.200, 483.000], ["M9", 419.200, 517.000], ["M9", 419.200, 521.000], ["M9", 419.200, 525.000], ["M9", 419.200, 529.000], ["M9", 419.200, 533.000], ["M9", 419.200, 567.000], ["M9", 419.200, 571.000], ["M9", 419.200, 575.000], ["M9", 419.200, 579.000], ["M9", 419.200, 583.000], ["M9", 419.200, 617.000], ["M9", 419.200, 621.000], ["M9", 419.200, 625.000], ["M9", 419.200, 629.000], ["M9", 419.200, 633.000], ["M9", 469.200, 17.000], ["M9", 469.200, 21.000], ["M9", 469.200, 25.000], ["M9", 469.200, 29.000], ["M9", 469.200, 33.000], ["M9", 469.200, 67.000], ["M9", 469.200, 71.000], ["M9", 469.200, 75.000], ["M9", 469.200, 79.000], ["M9", 469.200, 83.000], ["M9", 469.200, 117.000], ["M9", 469.200, 121.000], ["M9", 469.200, 125.000], ["M9", 469.200, 129.000], ["M9", 469.200, 133.000], ["M9", 469.200, 167.000], ["M9", 469.200, 171.000], ["M9", 469.200, 175.000], ["M9", 469.200, 179.000], ["M9", 469.200, 183.000], ["M9", 469.200, 217.000], ["M9", 469.200, 221.000], ["M9", 469.200, 225.000], ["M9", 469.200, 229.000], ["M9", 469.200, 233.000], ["M9", 469.200, 267.000], ["M9", 469.200, 271.000], ["M9", 469.200, 275.000], ["M9", 469.200, 279.000], ["M9", 469.200, 283.000], ["M9", 469.200, 367.000], ["M9", 469.200, 371.000], ["M9", 469.200, 375.000], ["M9", 469.200, 379.000], ["M9", 469.200, 383.000], ["M9", 469.200, 417.000], ["M9", 469.200, 421.000], ["M9", 469.200, 425.000], ["M9", 469.200, 429.000], ["M9", 469.200, 433.000], ["M9", 469.200, 467.000], ["M9", 469.200, 471.000], ["M9", 469.200, 475.000], ["M9", 469.200, 479.000], ["M9", 469.200, 483.000], ["M9", 469.200, 517.000], ["M9", 469.200, 521.000], ["M9", 469.200, 525.000], ["M9", 469.200, 529.000], ["M9", 469.200, 533.000], ["M9", 469.200, 567.000], ["M9", 469.200, 571.000], ["M9", 469.200, 575.000], ["M9", 469.200, 579.000], ["M9", 469.200, 583.000], ["M9", 469.200, 617.000], ["M9", 469.200, 621.000], ["M9", 469.200, 625.000], ["M9", 469.200, 629.000], ["M9", 469.200, 633.000], ["M9", 519.200, 17.000], ["M9", 519.200, 21.000], ["M9", 519.200, 25.000], ["M9", 519.200, 29.000], ["M9", 519.200, 33.000], ["M9", 519.200, 67.000], ["M9", 519.200, 71.000], ["M9", 519.200, 75.000], ["M9", 519.200, 79.000], ["M9", 519.200, 83.000], ["M9", 519.200, 117.000], ["M9", 519.200, 121.000], ["M9", 519.200, 125.000], ["M9", 519.200, 129.000], ["M9", 519.200, 133.000], ["M9", 519.200, 167.000], ["M9", 519.200, 171.000], ["M9", 519.200, 175.000], ["M9", 519.200, 179.000], ["M9", 519.200, 183.000], ["M9", 519.200, 217.000], ["M9", 519.200, 221.000], ["M9", 519.200, 225.000], ["M9", 519.200, 229.000], ["M9", 519.200, 233.000], ["M9", 519.200, 267.000], ["M9", 519.200, 271.000], ["M9", 519.200, 275.000], ["M9", 519.200, 279.000], ["M9", 519.200, 283.000], ["M9", 519.200, 367.000], ["M9", 519.200, 371.000], ["M9", 519.200, 375.000], ["M9", 519.200, 379.000], ["M9", 519.200, 383.000], ["M9", 519.200, 417.000], ["M9", 519.200, 421.000], ["M9", 519.200, 425.000], ["M9", 519.200, 429.000], ["M9", 519.200, 433.000], ["M9", 519.200, 467.000], ["M9", 519.200, 471.000], ["M9", 519.200, 475.000], ["M9", 519.200, 479.000], ["M9", 519.200, 483.000], ["M9", 519.200, 517.000], ["M9", 519.200, 521.000], ["M9", 519.200, 525.000], ["M9", 519.200, 529.000], ["M9", 519.200, 533.000], ["M9", 519.200, 567.000], ["M9", 519.200, 571.000], ["M9", 519.200, 575.000], ["M9", 519.200, 579.000], ["M9", 519.200, 583.000], ["M9", 519.200, 617.000], ["M9", 519.200, 621.000], ["M9", 519.200, 625.000], ["M9", 519.200, 629.000], ["M9", 519.200, 633.000], ["M9", 569.200, 17.000], ["M9", 569.200, 21.000], ["M9", 569.200, 25.000], ["M9", 569.200, 29.000], ["M9", 569.200, 33.000], ["M9", 569.200, 67.000], ["M9", 569.200, 71.000], ["M9", 569.200, 75.000], ["M9", 569.200, 79.000], ["M9", 569.200, 83.000], ["M9", 569.200, 117.000], ["M9", 569.200, 121.000], ["M9", 569.200, 125.000], ["M9", 569.200, 129.000], ["M9", 569.200, 133.000], ["M9", 569.200, 167.000], ["M9", 569.200, 171.000], ["M9", 569.200, 175.000], ["M9", 569.200, 179.000], ["M9", 569.200, 183.000], ["M9", 569.200, 217.000], ["M9", 569.200, 221.000], ["M9", 569.200, 225.000], ["M9", 569.200, 229.000], ["M9", 569.200, 233.000], ["M9", 569.200, 267.000], ["M9", 569.200, 271.000], ["M9", 569.200, 275.000], ["M9", 569.200, 279.000], ["M9", 569.200, 283.000], ["M9", 569.200, 367.000], ["M9", 569.200, 371.000], ["M9", 569.200, 375.000], ["M9", 569.200, 379.000], ["M9", 569.200, 383.000], ["M9", 569.200, 417.000], ["M9", 569.200, 421.000], ["M9", 569.200, 425.000], ["M9", 569.200, 429.000], ["M9", 569.200, 433.000], ["M9", 569.200, 467.000], ["M9", 569.200, 471.000], ["M9", 569.200, 475.000], ["M9", 569.200, 479.000], ["M9", 569.200, 483.000], ["M9", 569.200, 517.000], ["M9", 569.200, 521.000], ["M9", 569.200, 525.000], ["M9", 569.200, 529.000], ["M9", 569.200, 533.000], ["M9", 569.200, 567.000], ["M9", 569.200, 571.000], ["M9", 569.200, 575.000], ["M9", 569.200, 579.000], ["M9", 569.200, 583.000], ["M9", 569.200, 617.000], ["M9", 569.200, 621.000], ["M9", 569.200, 625.000], ["M9", 569.200, 629.000], ["M9", 569.200, 633.000], ["M9", 619.200, 17.000], ["M9", 619.200, 21.000], ["M9", 619.200, 25.000], ["M9", 619.200, 29.000], ["M9", 619.200, 33.000], ["M9", 619.200, 67.000], ["M9", 619.200, 71.000], ["M9", 619.200, 75.000], ["M9", 619.200, 79.000], ["M9", 619.200, 83.000], ["M9", 619.200, 117.000], ["M9", 619.200, 121.000], ["M9", 619.200, 125.000], ["M9", 619.200, 129.000], ["M9", 619.200, 133.000], ["M9", 619.200, 167.000], ["M9", 619.200, 171.000], ["M9", 619.200, 175.000], ["M9", 619.200, 179.000], ["M9", 619.200, 183.000], ["M9", 619.200, 217.000], ["M9", 619.200, 221.000], ["M9", 619.200, 225.000], ["M9", 619.200, 229.000], ["M9", 619.200, 233.000], ["M9", 619.200, 267.000], ["M9", 619.200, 271.000], ["M9", 619.200, 275.000], ["M9", 619.200, 279.000], ["M9", 619.200, 283.000], ["M9", 619.200, 367.000], ["M9", 619.200, 371.000], ["M9", 619.200, 375.000], ["M9", 619.200, 379.000], ["M9", 619.200, 383.000], ["M9", 619.200, 417.000], ["M9", 619.200, 421.000], ["M9", 619.200, 425.000], ["M9", 619.200, 429.000], ["M9", 619.200, 433.000], ["M9", 619.200, 467.000], ["M9", 619.200, 471.000], ["M9", 619.200, 475.000], ["M9", 619.200, 479.000], ["M9", 619.200, 483.000], ["M9", 619.200, 517.000], ["M9", 619.200, 521.000], ["M9", 619.200, 525.000], ["M9", 619.200, 529.000], ["M9", 619.200, 533.000], ["M9", 619.200, 567.000], ["M9", 619.200, 571.000], ["M9", 619.200, 575.000], ["M9", 619.200, 579.000], ["M9", 619.200, 583.000], ["M9", 619.200, 617.000], ["M9", 619.200, 621.000], ["M9", 619.200, 625.000], ["M9", 619.200, 629.000], ["M9", 619.200, 633.000]]
sources.VSS = [["M9", 46.000, 42.000], ["M9", 46.000, 46.000], ["M9", 46.000, 50.000], ["M9", 46.000, 54.000], ["M9", 46.000, 58.000], ["M9", 46.000, 92.000], ["M9", 46.000, 96.000], ["M9", 46.000, 100.000], ["M9", 46.000, 104.000], ["M9", 46.000, 108.000], ["M9", 46.000, 142.000], ["M9", 46.000, 146.000], ["M9", 46.000, 150.000], ["M9", 46.000, 154.000], ["M9", 46.000, 158.000], ["M9", 46.000, 192.000], ["M9", 46.000, 196.000], ["M9", 46.000, 200.000], ["M9", 46.000, 204.000], ["M9", 46.000, 208.000], ["M9", 46.000, 242.000], ["M9", 46.000, 246.000], ["M9", 46.000, 250.000], ["M9", 46.000, 254.000], ["M9", 46.000, 258.000], ["M9", 46.000, 292.000], ["M9", 46.000, 296.000], ["M9", 46.000, 300.000], ["M9", 46.000, 304.000], ["M9", 46.000, 308.000], ["M9", 46.000, 342.000], ["M9", 46.000, 346.000], ["M9", 46.000, 350.000], ["M9", 46.000, 354.000], ["M9", 46.000, 358.000], ["M9", 46.000, 392.000], ["M9", 46.000, 396.000], ["M9", 46.000, 400.000], ["M9", 46.000, 404.000], ["M9", 46.000, 408.000], ["M9", 46.000, 442.000], ["M9", 46.000, 446.000], ["M9", 46.000, 450.000], ["M9", 46.000, 454.000], ["M9", 46.000, 458.000], ["M9", 46.000, 492.000], ["M9", 46.000, 496.000], ["M9", 46.000, 500.000], ["M9", 46.000, 504.000], ["M9", 46.000, 508.000], ["M9", 46.000, 542.000], ["M9", 46.000, 546.000], ["M9", 46.000, 550.000], ["M9", 46.000, 554.000], ["M9", 46.000, 558.000], ["M9", 46.000, 592.000], ["M9", 46.000, 596.000], ["M9", 46.000, 600.000], ["M9", 46.000, 604.000], ["M9", 46.000, 608.000], ["M9", 96.000, 42.000], ["M9", 96.000, 46.000], ["M9", 96.000, 50.000], ["M9", 96.000, 54.000], ["M9", 96.000, 58.000], ["M9", 96.000, 92.000], ["M9", 96.000, 96.000], ["M9", 96.000, 100.000], ["M9", 96.000, 104.000], ["M9", 96.000, 108.000], ["M9", 96.000, 142.000], ["M9", 96.000, 146.000], ["M9", 96.000, 150.000], ["M9", 96.000, 154.000], ["M9", 96.000, 158.000], ["M9", 96.000, 192.000], ["M9", 96.000, 196.000], ["M9", 96.000, 200.000], ["M9", 96.000, 204.000], ["M9", 96.000, 208.000], ["M9", 96.000, 242.000], ["M9", 96.000, 246.000], ["M9", 96.000, 250.000], ["M9", 96.000, 254.000], ["M9", 96.000, 258.000], ["M9", 96.000, 292.000], ["M9", 96.000, 296.000], ["M9", 96.000, 300.000], ["M9", 96.000, 304.000], ["M9", 96.000, 308.000], ["M9", 96.000, 342.000], ["M9", 96.000, 346.000], ["M9", 96.000, 350.000], ["M9", 96.000, 354.000], ["M9", 96.000, 358.000], ["M9", 96.000, 392.000], ["M9", 96.000, 396.000], ["M9", 96.000, 400.000], ["M9", 96.000, 404.000], ["M9", 96.000, 408.000], ["M9", 96.000, 442.000], ["M9", 96.000, 446.000], ["M9", 96.000, 450.000], ["M9", 96.000, 454.000], ["M9", 96.000, 458.000], ["M9", 96.000, 492.000], ["M9", 96.000, 496.000], ["M9", 96.000, 500.000], ["M9", 96.000, 504.000], ["M9", 96.000, 508.000], ["M9", 96.000, 542.000], ["M9", 96.000, 546.000], ["M9", 96.000, 550.000], ["M9", 96.000, 554.000], ["M9", 96.000, 558.000], ["M9", 96.000, 592.000], ["M9", 96.000, 596.000], ["M9", 96.000, 600.000], ["M9", 96.000, 604.000], ["M9", 96.000, 608.000], ["M9", 146.000, 42.000], ["M9", 146.000, 46.000], ["M9", 146.000, 50.000], ["M9", 146.000, 54.000], ["M9", 146.000, 58.000], ["M9", 146.000, 92.000], ["M9", 146.000, 96.000], ["M9", 146.000, 100.000], ["M9", 146.000, 104.000], ["M9", 146.000, 108.000], ["M9", 146.000, 142.000], ["M9", 146.000, 146.000], ["M9", 146.000, 150.000], ["M9", 146.000, 154.000], ["M9", 146.000, 158.000], ["M9", 146.000, 192.000], ["M9", 146.000, 196.000], ["M9", 146.000, 200.000], ["M9", 146.000, 204.000], ["M9", 146.000, 208.000], ["M9", 146.000, 242.000], ["M9", 146.000, 246.000], ["M9", 146.000, 250.000], ["M9", 146.000, 254.000], ["M9", 146.000, 258.000], ["M9", 146.000, 292.000], ["M9", 146.000, 296.000], ["M9", 146.000, 300.000], ["M9", 146.000, 304.000], ["M9", 146.000, 308.000], ["M9", 146.000, 342.000], ["M9", 146.000, 346.000], ["M9", 146.000, 350.000], ["M9", 146.000, 354.000], ["M9", 146.000, 358.000], ["M9", 146.000, 392.000], ["M9", 146.000, 396.000], ["M9", 146.000, 400.000], ["M9", 146.000, 404.000], ["M9", 146.000, 408.000], ["M9", 146.000, 442.000], ["M9", 146.000, 446.000], ["M9", 146.000, 450.000], ["M9", 146.000, 454.000], ["M9", 146.000, 458.000], ["M9", 146.000, 492.000], ["M9", 146.000, 496.000], ["M9", 146.000, 500.000], ["M9", 146.000, 504.000], ["M9", 146.000, 508.000], ["M9", 146.000, 542.000], ["M9", 146.000, 546.000], ["M9", 146.000, 550.000], ["M9", 146.000, 554.000], ["M9", 146.000, 558.000], ["M9", 146.000, 592.000], ["M9", 146.000, 596.000], ["M9", 146.000, 600.000], ["M9", 146.000, 604.000], ["M9", 146.000, 608.000], ["M9", 196.000, 42.000], ["M9", 196.000, 46.000], ["M9", 196.000, 50.000], ["M9", 196.000, 54.000], ["M9", 196.000, 58.000], ["M9", 196.000, 92.000], ["M9", 196.000, 96.000], ["M9", 196.000, 100.000], ["M9", 196.000, 104.000], ["M9", 196.000, 108.000], ["M9", 196.000, 142.000], ["M9", 196.000, 146.000], ["M9", 196.000, 150.000], ["M9", 196.000, 154.000], ["M9", 196.000, 158.000], ["M9", 196.000, 192.000], ["M9", 196.000, 196.000], ["M9", 196.000, 200.000], ["M9", 196.000, 204.000], ["M9", 196.000, 208.000], ["M9", 196.000, 242.000], ["M9", 196.000, 246.000], ["M9", 196.000, 250.000], ["M9", 196.000, 254.000], ["M9", 196.000, 258.000], ["M9", 196.000, 292.000], ["M9", 196.000, 296.000], ["M9", 196.000, 300.000], ["M9", 196.000, 304.000], ["M9", 196.000, 308.000], ["M9", 196.000, 342.000], ["M9", 196.000, 346.000], ["M9", 196.000, 350.000], ["M9", 196.000, 354.000], ["M9", 196.000, 358.000], ["M9", 196.000, 392.000], ["M9", 196.000, 396.000], ["M9", 196.000, 400.000], ["M9", 196.000, 404.000], ["M9", 196.000, 408.000], ["M9", 196.000, 442.000], ["M9", 196.000, 446.000], ["M9", 196.000, 450.000], ["M9", 196.000, 454.000], ["M9", 196.000, 458.000], ["M9", 196.000, 492.000], ["M9", 196.000, 496.000], ["M9", 196.000, 500.000], ["M9", 196.000, 504.000], ["M9", 196.000, 508.000], ["M9", 196.000, 542.000], ["M9", 196.000, 546.000], ["M9", 196.000, 550.000], ["M9", 196.000, 554.000], ["M9", 196.000, 558.000], ["M9", 196.000, 592.000], ["M9", 196.000, 596.000], ["M9", 196.000, 600.000], ["M9", 196.000, 604.000], ["M9", 196.000, 608.000], ["M9", 246.000, 42.000], ["M9", 246.000, 46.000], ["M9", 246.000, 50.000], ["M9", 246.000, 54.000], ["M9", 246.000, 58.000], ["M9", 246.000, 92.000], ["M9", 246.000, 96.000], ["M9", 246.000, 100.000], ["M9", 246.000, 104.000], ["M9", 246.000, 108.000], ["M9", 246.000, 142.000], ["M9", 246.000, 146.000], ["M9", 246.000, 150.000], ["M9", 246.000, 154.000], ["M9", 246.000, 158.000], ["M9", 246.000, 192.000], ["M9", 246.000, 196.000], ["M9", 246.000, 200.000], ["M9", 246.000, 204.000], ["M9", 246.000, 208.000], ["M9", 246.000, 242.000], ["M9", 246.000, 246.000], ["M9", 246.000, 250.000], ["M9", 246.000, 254.000], ["M9", 246.000, 258.000], ["M9", 246.000, 292.000], ["M9", 246.000, 296.000], ["M9", 246.000, 300.000], ["M9", 246.000, 304.000], ["M9", 246.000, 308.000], ["M9", 246.000, 342.000], ["M9", 246.000, 346.000], ["M9", 246.000, 350.000], ["M9", 246.000, 354.000], ["M9", 246.000, 358.000], ["M9", 246.000, 392.000], ["M9", 246.000, 396.000], ["M9", 246.000, 400.000], ["M9", 246.000, 404.000], ["M9", 246.000, 408.000], ["M9", 246.000, 442.000], ["M9", 246.000, 446.000], ["M9", 246.000, 450.000], ["M9", 246.000, 454.000], ["M9", 246.000, 458.000], ["M9", 246.000, 492.000], ["M9", 246.000, 496.000], ["M9", 246.000, 500.000], ["M9", 246.000, 504.000], ["M9", 246.000, 508.000], ["M9", 246.000, 542.000], ["M9", 246.000, 546.000], ["M9", 246.000, 550.000], ["M9", 246.000, 554.000], ["M9", 246.000, 558.000], ["M9", 246.000, 592.000], ["M9", 246.000, 596.000], ["M9", 246.000, 600.000], ["M9", 246.000, 604.000], ["M9", 246.000, 608.000], ["M9", 296.000, 42.000], ["M9", 296.000, 46.000], ["M9", 296.000, 50.000], ["M9", 296.000, 54.000], ["M9", 296.000, 58.000], ["M9", 296.000, 92.000], ["M9", 296.000, 96.000], ["M9", 296.000, 100.000], ["M9", 296.000, 104.000], ["M9", 296.000, 108.000], ["M9", 296.000, 142.000], ["M9", 296.000, 146.000], ["M9", 296.000, 150.000], ["M9", 296.000, 154.000], ["M9", 296.000, 158.000], ["M9", 296.000, 192.000], ["M9", 296.000, 196.000], ["M9", 296.000, 200.000], ["M9", 296.000, 204.000], ["M9", 296.000, 208.000], ["M9", 296.000, 242.000], ["M9", 296.000, 246.000], ["M9", 296.000, 250.000], ["M9", 296.000, 254.000], ["M9", 296.000, 258.000], ["M9", 296.000, 292.000], ["M9", 296.000, 296.000], ["M9", 296.000, 300.000], ["M9", 296.000, 304.000], ["M9", 296.000, 308.000], ["M9", 296.000, 342.000], ["M9", 296.000, 346.000], ["M9", 296.000, 350.000], ["M9", 296.000, 354.000], ["M9", 296.000, 358.000], ["M9", 296.000, 392.000], ["M9", 296.000, 396.000], ["M9", 296.000, 400.000], ["M9", 296.000, 404.000], ["M9", 296.000, 408.000], ["M9", 296.000, 442.000], ["M9", 296.000, 446.000], ["M9", 296.000, 450.000], ["M9", 296.000, 454.000], ["M9", 296.000, 458.000], ["M9", 296.000, 492.000], ["M9", 296.000, 496.000], ["M9", 296.000, 500.000], ["M9", 296.000, 504.000], ["M9", 296.000, 508.000], ["M9", 296.000, 542.000], ["M9", 296.000, 546.000], ["M9", 296.000, 550.000], ["M9", 296.000, 554.000], ["M9", 296.000, 558.000], ["M9", 296.000, 592.000], ["M9", 296.000, 596.000], ["M9", 296.000, 600.000], ["M9", 296.000, 604.000], ["M9", 296.000, 608.000], ["M9", 346.000, 42.000], ["M9", 346.000, 46.000], ["M9", 346.000, 50.000], ["M9", 346.000, 54.000], ["M9", 346.000, 58.000], ["M9", 346.000, 92.000], ["M9", 346.000, 96.000], ["M9", 346.000, 100.000], ["M9", 346.000, 104.000], ["M9", 346.000, 108.000], ["M9", 346.000, 142.000], ["M9", 346.000, 146.000], ["M9", 346.000, 150.000], ["M9", 346.000, 154.000], ["M9", 346.000, 158.000], ["M9", 346.000, 192.000], ["M9", 346.000, 196.000], ["M9", 346.000, 200.000], ["M9", 346.000, 204.000], ["M9", 346.000, 208.000], ["M9", 346.000, 242.000], ["M9", 346.000, 246.000], ["M9", 346.000, 250.000], ["M9", 346.000, 254.000], ["M9", 346.000, 258.000], ["M9", 346.000, 292.000], ["M9", 346.000, 296.000], ["M9", 346.000, 300.000], ["M9", 346.000, 304.000], ["M9", 346.000, 308.000], ["M9", 346.000, 342.000], ["M9", 346.000, 346.000], ["M9", 346.000, 350.000], ["M9", 346.000, 354.000], ["M9", 346.000, 358.000], ["M9", 346.000, 392.000], ["M9", 346.000, 396.000], ["M9", 346.000, 400.000], ["M9", 346.000, 404.000], ["M9", 346.000, 408.000], ["M9", 346.000, 442.000], ["M9", 346.000, 446.000], ["M9", 346.000, 450.000], ["M9", 346.000, 454.000], ["M9", 346.000, 458.000], ["M9", 346.000, 492.000], ["M9", 346.000, 496.000], ["M9", 346.000, 500.000], ["M9", 346.000, 504.000], ["M9", 346.000, 508.000], ["M9", 346.000, 542.000], ["M9", 346.000, 546.000], ["M9", 346.000, 550.000], ["M9", 346.000, 554.000], ["M9", 346.000, 558.000], ["M9", 346.000, 592.000], ["M9", 346.000, 596.000], ["M9", 346.000, 600.000], ["M9", 346.000, 604.000], ["M9", 346.000, 608.000], ["M9", 396.000, 42.000], ["M9", 396.000, 46.000], ["M9", 396.000, 50.000], ["M9", 396.000, 54.000], ["M9", 396.000, 58.000], ["M9", 396.000, 92.000], ["M9", 396.000, 96.000], ["M9", 396.000, 100.000], ["M9", 396.000, 104.000], ["M9", 396.000, 108.000], ["M9", 396.000, 142.000], ["M9", 396.000, 146.000], ["M9", 396.000, 150.000], ["M9", 396.000, 154.000], ["M9", 396.000, 158.000], ["M9", 396.000, 192.000], ["M9", 396.000, 196.000], ["M9", 396.000, 200.000], ["M9", 396.000, 204.000], ["M9", 396.000, 208.000], ["M9", 396.000, 242.000], ["M9", 396.000, 246.000], ["M9", 396.000, 250.000], ["M9", 396.000, 254.000], ["M9", 396.000, 258.000], ["M9", 396.000, 292.000], ["M9", 396.000, 296.000], ["M9", 396.000, 300.000], ["M9", 396.000, 304.000], ["M9", 396.000, 308.000], ["M9", 396.000, 342.000], ["M9", 396.000, 346.000], ["M9", 396.000, 350.000], ["M9", 396.000, 354.000], ["M9", 396.000, 358.000], ["M9", 396.000, 392.000], ["M9", 396.000, 396.000], ["M9", 396.000, 400.000], ["M9", 396.000, 404.000], ["M9", 396.000, 408.000], ["M9", 396.000, 442.000], ["M9", 396.000, 446.000], ["M9", 396.000, 450.000], ["M9", 396.000, 454.000], ["M9", 396.000, 458.000], ["M9", 396.000, 492.000], ["M9", 396.000, 496.000], ["M9", 396.000, 500.000], ["M9", 396.000, 504.000], ["M9", 396.000, 508.000], ["M9", 396.000, 542.000], ["M9", 396.000, 546.000], ["M9", 396.000, 550.000], ["M9", 396.000, 554.000], ["M9", 396.000, 558.000], ["M9", 396.000, 592.000], ["M9", 396.000, 596.000], ["M9", 396.000, 600.000], ["M9", 396.000, 604.000], ["M9", 396.000, 608.000], ["M9", 446.000, 42.000], ["M9", 446.000, 46.000], ["M9", 446.000, 50.000], ["M9", 446.000, 54.000], ["M9", 446.000, 58.000], ["M9", 446.000, 92.000], ["M9", 446.000, 96.000], ["M9", 446.000, 100.000], ["M9", 446.000, 104.000], ["M9", 446.000, 108.000], ["M9", 446.000, 142.000], ["M9", 446.000, 146.000], ["M9", 446.000, 150.000], ["M9", 446.000, 154.000], ["M9", 446.000, 158.000], ["M9", 446.000, 192.000], ["M9", 446.000, 196.000], ["M9", 446.000, 200.000], ["M9", 446.000, 204.000], ["M9", 446.000, 208.000], ["M9", 446.000, 242.000], ["M9", 446.000, 246.000], ["M9", 446.000, 250.000], ["M9", 446.000, 254.000], ["M9", 446.000, 258.000], ["M9", 446.000, 292.000], ["M9", 446.000, 296.000], ["M9", 446.000, 300.000], ["M9", 446.000, 304.000], ["M9", 446.000, 308.000], ["M9", 446.000, 342.000], ["M9", 446.000, 346.000], ["M9", 446.000, 350.000], ["M9", 446.000, 354.000], ["M9", 446.000, 358.000], ["M9", 446.000, 392.000], ["M9", 446.000, 396.000], ["M9", 446.000, 400.000], ["M9", 446.000, 404.000], ["M9", 446.000, 408.000], ["M9", 446.000, 442.000], ["M9", 446.000, 446.000], ["M9", 446.000, 450.000], ["M9", 446.000, 454.000], ["M9", 446.000, 458.000], ["M9", 446.000, 492.000], ["M9", 446.000, 496.000], ["M9", 446.000, 500.000], ["M9", 446.000, 504.000], ["M9", 446.000, 508.000], ["M9", 446.000, 542.000], ["M9", 446.000, 546.000], ["M9", 446.000, 550.000], ["M9", 446.000, 554.000], ["M9", 446.000, 558.000], ["M9", 446.000, 592.000], ["M9", 446.000, 596.000], ["M9", 446.000, 600.000], ["M9", 446.000, 604.000], ["M9", 446.000, 608.000], ["M9", 496.000, 42.000], ["M9", 496.000, 46.000], ["M9", 496.000, 50.000], ["M9", 496.000, 54.000], ["M9", 496.000, 58.000], ["M9", 496.000, 92.000], ["M9", 496.000, 96.000], ["M9", 496.000, 100.000], ["M9", 496.000, 104.000], ["M9", 496.000, 108.000], ["M9", 496.000, 142.000], ["M9", 496.000, 146.000], ["M9", 496.000, 150.000], ["M9", 496.000, 154.000], ["M9", 496.000, 158.000], ["M9", 496.000, 192.000], ["M9", 496.000, 196.000], ["M9", 496.000, 200.000], ["M9", 496.000, 204.000], ["M9", 496.000, 208.000], ["M9", 496.000, 242.000], ["M9", 496.000, 246.000], ["M9", 496.000, 250.000], ["M9", 496.000, 254.000], ["M9", 496.000, 258.000], ["M9", 496.000, 292.000], ["M9", 496.000, 296.000], ["M9", 496.000, 300.000], ["M9", 496.000, 304.000], ["M9", 496.000, 308.000], ["M9", 496.000, 342.000], ["M9", 496.000, 346.000], ["M9", 496.000, 350.000], ["M9", 496.000, 354.000], ["M9", 496.000, 358.000], ["M9", 496.000, 392.000], ["M9", 496.000, 396.000], ["M9", 496.000, 400.000], ["M9", 496.000, 404.000], ["M9", 496.000, 408.000], ["M9", 496.000, 442.000], ["M9", 496.000, 446.000], ["M9", 496.000, 450.000], ["M9", 496.000, 454.000], ["M9", 496.000, 458.000], ["M9", 496.000, 492.000], ["M9", 496.000, 496.000], ["M9", 496.000, 500.000], ["M9", 496.000, 504.000], ["M9", 496.000, 508.000], ["M9", 496.000, 542.000], ["M9", 496.000, 546.000], ["M9", 496.000, 550.000], ["M9", 496.000, 554.000], ["M9", 496.000, 558.000], ["M9", 496.000, 592.000], ["M9", 496.000, 596.000], ["M9", 496.000, 600.000], ["M9", 496.000, 604.000], ["M9", 496.000, 608.000], ["M9", 546.000, 42.000], ["M9", 546.000, 46.000], ["M9", 546.000, 50.000], ["M9", 546.000, 54.000], ["M9", 546.000, 58.000], ["M9", 546.000, 92.000], ["M9", 546.000, 96.000], ["M9", 546.000, 100.000], ["M9", 546.000, 104.000], ["M9", 546.000, 108.000], ["M9", 546.000, 142.000], ["M9", 546.000, 146.000], ["M9", 546.000, 150.000], ["M9", 546.000, 154.000], ["M9", 546.000, 158.000], ["M9", 546.000, 192.000], ["M9", 546.000, 196.000], ["M9", 546.000, 200.000], ["M9", 546.000, 204.000], ["M9", 546.000, 208.000], ["M9", 546.000, 242.000], ["M9", 546.000, 246.000], ["M9", 546.000, 250.000], ["M9", 546.000, 254.000], ["M9", 546.000, 258.000], ["M9", 546.000, 292.000], ["M9", 546.000, 296.000], ["M9", 546.000, 300.000], ["M9", 546.000, 304.000], ["M9", 546.000, 308.000], ["M9", 546.000, 342.000], ["M9", 546.000, 346.000], ["M9", 546.000, 350.000], ["M9", 546.000, 354.000], ["M9", 546.000, 358.000], ["M9", 546.000, 392.000], ["M9", 546.000, 396.000], ["M9", 546.000, 400.000], ["M9", 546.000, 404.000], ["M9", 546.000, 408.000], ["M9", 546.000, 442.000], ["M9", 546.000, 446.000], ["M9", 546.000, 450.000], ["M9", 546.000, 454.000], ["M9", 546.000, 458.000], ["M9", 546.000, 492.000], ["M9", 546.000, 496.000], ["M9", 546.000, 500.000], ["M9", 546.000, 504.000], ["M9", 546.000, 508.000], ["M9", 546.000, 542.000], ["M9", 546.000, 546.000], ["M9", 546.000, 550.000], ["M9", 546.000, 554.000], ["M9", 546.000, 558.000], ["M9", 546.000, 592.000], ["M9", 546.000, 596.000], ["M9", 546.000, 600.000], ["M9", 546.000, 604.000], ["M9", 546.000, 608.000], ["M9", 596.000, 42.000], ["M9", 596.000, 46.000], ["M9", 596.000, 50.000], ["M9", 596.000, 54.000], ["M9", 596.000, 58.000], ["M9", 596.000, 92.000], ["M9", 596.000, 96.000], ["M9", 596.000, 100.000], ["M9", 596.000, 104.000], ["M9", 596.000, 108.000], ["M9", 596.000, 142.000], ["M9", 596.000, 146.000], ["M9", 596.000, 150.000], ["M9", 596.000, 154.000], ["M9", 596.000, 158.000], ["M9", 596.000, 192.000], ["M9", 596.000, 196.000], ["M9", 596.000, 200.000], ["M9", 596.000, 204.000], ["M9", 596.000, 208.000], ["M9", 596.000, 242.000], ["M9", 596.000, 246.000], ["M9", 596.000, 250.000], ["M9", 596.000, 254.000], ["M9", 596.000, 258.000], ["M9", 596.000, 292.000], ["M9", 596.000, 296.000], ["M9", 596.000, 300.000], ["M9", 596.000, 304.000], ["M9", 596.000, 308.000], ["M9", 596.000, 342.000], ["M9", 596.000, 346.000], ["M9", 596.000, 350.000], ["M9", 596.000, 354.000], ["M9", 596.000, 358.000], ["M9", 596.000, 392.000], ["M9", 596.000, 396.000], ["M9", 596.000, 400.000], ["M9", 596.000, 404.000], ["M9", 596.000, 408.000], ["M9", 596.000, 442.000], ["M9", 596.000, 446.000], ["M9", 596.000, 450.000], ["M9", 596.000, 454.000], ["M9", 596.000, 458.000], ["M9", 596.000, 492.000], ["M9", 596.000, 496.000], ["M9", 596.000, 500.000], ["M9", 596.000, 504.000], ["M9", 596.000, 508.000], ["M9", 596.000, 542.000], ["M9", 596.000, 546.000], ["M9", 596.000, 550.000], ["M9", 596.000, 554.000], ["M9", 596.000, 558.000], ["M9", 596.000, 592.000], ["M9", 596.000, 596.000], ["M9", 596.000, 600.000], ["M9", 596.000, 604.000], ["M9", 596.000, 608.000], ["M9", 646.000, 42.000], ["M9", 646.000, 46.000], ["M9", 646.000, 50.000], ["M9", 646.000, 54.000], ["M9", 646.000, 58.000], ["M9", 646.000, 92.000], ["M9", 646.000, 96.000], ["M9", 646.000, 100.000], ["M9", 646.000, 104.000], ["M9", 646.000, 108.000], ["M9", 646.000, 142.000], ["M9", 646.000, 146.000], ["M9", 646.000, 150.000], ["M9", 646.000, 154.000], ["M9", 646.000, 158.000], ["M9", 646.000, 192.000], ["M9", 646.000, 196.000], ["M9", 646.000, 200.000], ["M9", 646.000, 204.000], ["M9", 646.000, 208.000], ["M9", 646.000, 242.000], ["M9", 646.000, 246.000], ["M9", 646.000, 250.000], ["M9", 646.000, 254.000], ["M9", 646.000, 258.000], ["M9", 646.000, 292.000], ["M9", 646.000, 296.000], ["M9", 646.000, 300.000], ["M9", 646.000, 304.000], ["M9", 646.000, 308.000], ["M9", 646.000, 342.000], ["M9", 646.000, 346.000], ["M9", 646.000, 350.000], ["M9", 646.000, 354.000], ["M9", 646.000, 358.000], ["M9", 646.000, 392.000], ["M9", 646.000, 396.000], ["M9", 646.000, 400.000], ["M9", 646.000, 404.000], ["M9", 646.000, 408.000], ["M9", 646.000, 442.000], ["M9", 646.000, 446.000], ["M9", 646.000, 450.000], ["M9", 646.000, 454.000], ["M9", 646.000, 458.000], ["M9", 646.000, 492.000], ["M9", 646.000, 496.000], ["M9", 646.000, 500.000], ["M9", 646.000, 504.000], ["M9", 646.000, 508.000], ["M9", 646.000, 542.000], ["M9", 646.000, 546.000], ["M9", 646.000, 550.000], ["M9", 646.000, 554.000], ["M9", 646.000, 558.000], ["M9", 646.000, 592.000], ["M9", 646.000, 596.000], ["M9", 646.000, 600.000], ["M9", 646.000, 604.000], ["M9", 646.000, 608.000]]
