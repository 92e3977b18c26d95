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
sources.VSS = [["M9", 61.600, 42.000], ["M9", 61.600, 46.000], ["M9", 61.600, 50.000], ["M9", 61.600, 54.000], ["M9", 61.600, 58.000], ["M9", 61.600, 92.000], ["M9", 61.600, 96.000], ["M9", 61.600, 100.000], ["M9", 61.600, 104.000], ["M9", 61.600, 108.000], ["M9", 61.600, 142.000], ["M9", 61.600, 146.000], ["M9", 61.600, 150.000], ["M9", 61.600, 154.000], ["M9", 61.600, 158.000], ["M9", 61.600, 192.000], ["M9", 61.600, 196.000], ["M9", 61.600, 200.000], ["M9", 61.600, 204.000], ["M9", 61.600, 208.000], ["M9", 61.600, 242.000], ["M9", 61.600, 246.000], ["M9", 61.600, 250.000], ["M9", 61.600, 254.000], ["M9", 61.600, 258.000], ["M9", 61.600, 292.000], ["M9", 61.600, 296.000], ["M9", 61.600, 300.000], ["M9", 61.600, 304.000], ["M9", 61.600, 308.000], ["M9", 61.600, 342.000], ["M9", 61.600, 346.000], ["M9", 61.600, 350.000], ["M9", 61.600, 354.000], ["M9", 61.600, 358.000], ["M9", 61.600, 392.000], ["M9", 61.600, 396.000], ["M9", 61.600, 400.000], ["M9", 61.600, 404.000], ["M9", 61.600, 408.000], ["M9", 61.600, 442.000], ["M9", 61.600, 446.000], ["M9", 61.600, 450.000], ["M9", 61.600, 454.000], ["M9", 61.600, 458.000], ["M9", 61.600, 492.000], ["M9", 61.600, 496.000], ["M9", 61.600, 500.000], ["M9", 61.600, 504.000], ["M9", 61.600, 508.000], ["M9", 61.600, 542.000], ["M9", 61.600, 546.000], ["M9", 61.600, 550.000], ["M9", 61.600, 554.000], ["M9", 61.600, 558.000], ["M9", 61.600, 592.000], ["M9", 61.600, 596.000], ["M9", 61.600, 600.000], ["M9", 61.600, 604.000], ["M9", 61.600, 608.000], ["M9", 111.600, 42.000], ["M9", 111.600, 46.000], ["M9", 111.600, 50.000], ["M9", 111.600, 54.000], ["M9", 111.600, 58.000], ["M9", 111.600, 92.000], ["M9", 111.600, 96.000], ["M9", 111.600, 100.000], ["M9", 111.600, 104.000], ["M9", 111.600, 108.000], ["M9", 111.600, 142.000], ["M9", 111.600, 146.000], ["M9", 111.600, 150.000], ["M9", 111.600, 154.000], ["M9", 111.600, 158.000], ["M9", 111.600, 192.000], ["M9", 111.600, 196.000], ["M9", 111.600, 200.000], ["M9", 111.600, 204.000], ["M9", 111.600, 208.000], ["M9", 111.600, 242.000], ["M9", 111.600, 246.000], ["M9", 111.600, 250.000], ["M9", 111.600, 254.000], ["M9", 111.600, 258.000], ["M9", 111.600, 292.000], ["M9", 111.600, 296.000], ["M9", 111.600, 300.000], ["M9", 111.600, 304.000], ["M9", 111.600, 308.000], ["M9", 111.600, 342.000], ["M9", 111.600, 346.000], ["M9", 111.600, 350.000], ["M9", 111.600, 354.000], ["M9", 111.600, 358.000], ["M9", 111.600, 392.000], ["M9", 111.600, 396.000], ["M9", 111.600, 400.000], ["M9", 111.600, 404.000], ["M9", 111.600, 408.000], ["M9", 111.600, 442.000], ["M9", 111.600, 446.000], ["M9", 111.600, 450.000], ["M9", 111.600, 454.000], ["M9", 111.600, 458.000], ["M9", 111.600, 492.000], ["M9", 111.600, 496.000], ["M9", 111.600, 500.000], ["M9", 111.600, 504.000], ["M9", 111.600, 508.000], ["M9", 111.600, 542.000], ["M9", 111.600, 546.000], ["M9", 111.600, 550.000], ["M9", 111.600, 554.000], ["M9", 111.600, 558.000], ["M9", 111.600, 592.000], ["M9", 111.600, 596.000], ["M9", 111.600, 600.000], ["M9", 111.600, 604.000], ["M9", 111.600, 608.000], ["M9", 161.600, 42.000], ["M9", 161.600, 46.000], ["M9", 161.600, 50.000], ["M9", 161.600, 54.000], ["M9", 161.600, 58.000], ["M9", 161.600, 92.000], ["M9", 161.600, 96.000], ["M9", 161.600, 100.000], ["M9", 161.600, 104.000], ["M9", 161.600, 108.000], ["M9", 161.600, 142.000], ["M9", 161.600, 146.000], ["M9", 161.600, 150.000], ["M9", 161.600, 154.000], ["M9", 161.600, 158.000], ["M9", 161.600, 192.000], ["M9", 161.600, 196.000], ["M9", 161.600, 200.000], ["M9", 161.600, 204.000], ["M9", 161.600, 208.000], ["M9", 161.600, 242.000], ["M9", 161.600, 246.000], ["M9", 161.600, 250.000], ["M9", 161.600, 254.000], ["M9", 161.600, 258.000], ["M9", 161.600, 292.000], ["M9", 161.600, 296.000], ["M9", 161.600, 300.000], ["M9", 161.600, 304.000], ["M9", 161.600, 308.000], ["M9", 161.600, 342.000], ["M9", 161.600, 346.000], ["M9", 161.600, 350.000], ["M9", 161.600, 354.000], ["M9", 161.600, 358.000], ["M9", 161.600, 392.000], ["M9", 161.600, 396.000], ["M9", 161.600, 400.000], ["M9", 161.600, 404.000], ["M9", 161.600, 408.000], ["M9", 161.600, 442.000], ["M9", 161.600, 446.000], ["M9", 161.600, 450.000], ["M9", 161.600, 454.000], ["M9", 161.600, 458.000], ["M9", 161.600, 492.000], ["M9", 161.600, 496.000], ["M9", 161.600, 500.000], ["M9", 161.600, 504.000], ["M9", 161.600, 508.000], ["M9", 161.600, 542.000], ["M9", 161.600, 546.000], ["M9", 161.600, 550.000], ["M9", 161.600, 554.000], ["M9", 161.600, 558.000], ["M9", 161.600, 592.000], ["M9", 161.600, 596.000], ["M9", 161.600, 600.000], ["M9", 161.600, 604.000], ["M9", 161.600, 608.000], ["M9", 198.916, 42.000], ["M9", 198.916, 46.000], ["M9", 198.916, 50.000], ["M9", 198.916, 54.000], ["M9", 198.916, 58.000], ["M9", 198.916, 92.000], ["M9", 198.916, 96.000], ["M9", 198.916, 100.000], ["M9", 198.916, 104.000], ["M9", 198.916, 108.000], ["M9", 198.916, 142.000], ["M9", 198.916, 146.000], ["M9", 198.916, 150.000], ["M9", 198.916, 154.000], ["M9", 198.916, 158.000], ["M9", 198.916, 192.000], ["M9", 198.916, 196.000], ["M9", 198.916, 200.000], ["M9", 198.916, 204.000], ["M9", 198.916, 208.000], ["M9", 198.916, 242.000], ["M9", 198.916, 246.000], ["M9", 198.916, 250.000], ["M9", 198.916, 254.000], ["M9", 198.916, 258.000], ["M9", 198.916, 292.000], ["M9", 198.916, 296.000], ["M9", 198.916, 300.000], ["M9", 198.916, 304.000], ["M9", 198.916, 308.000], ["M9", 198.916, 342.000], ["M9", 198.916, 346.000], ["M9", 198.916, 350.000], ["M9", 198.916, 354.000], ["M9", 198.916, 358.000], ["M9", 198.916, 392.000], ["M9", 198.916, 396.000], ["M9", 198.916, 400.000], ["M9", 198.916, 404.000], ["M9", 198.916, 408.000], ["M9", 198.916, 442.000], ["M9", 198.916, 446.000], ["M9", 198.916, 450.000], ["M9", 198.916, 454.000], ["M9", 198.916, 458.000], ["M9", 198.916, 492.000], ["M9", 198.916, 496.000], ["M9", 198.916, 500.000], ["M9", 198.916, 504.000], ["M9", 198.916, 508.000], ["M9", 198.916, 542.000], ["M9", 198.916, 546.000], ["M9", 198.916, 550.000], ["M9", 198.916, 554.000], ["M9", 198.916, 558.000], ["M9", 198.916, 592.000], ["M9", 198.916, 596.000], ["M9", 198.916, 600.000], ["M9", 198.916, 604.000], ["M9", 198.916, 608.000], ["M9", 261.600, 42.000], ["M9", 261.600, 46.000], ["M9", 261.600, 50.000], ["M9", 261.600, 54.000], ["M9", 261.600, 58.000], ["M9", 261.600, 92.000], ["M9", 261.600, 96.000], ["M9", 261.600, 100.000], ["M9", 261.600, 104.000], ["M9", 261.600, 108.000], ["M9", 261.600, 142.000], ["M9", 261.600, 146.000], ["M9", 261.600, 150.000], ["M9", 261.600, 154.000], ["M9", 261.600, 158.000], ["M9", 261.600, 192.000], ["M9", 261.600, 196.000], ["M9", 261.600, 200.000], ["M9", 261.600, 204.000], ["M9", 261.600, 208.000], ["M9", 261.600, 242.000], ["M9", 261.600, 246.000], ["M9", 261.600, 250.000], ["M9", 261.600, 254.000], ["M9", 261.600, 258.000], ["M9", 261.600, 292.000], ["M9", 261.600, 296.000], ["M9", 261.600, 300.000], ["M9", 261.600, 304.000], ["M9", 261.600, 308.000], ["M9", 261.600, 342.000], ["M9", 261.600, 346.000], ["M9", 261.600, 350.000], ["M9", 261.600, 354.000], ["M9", 261.600, 358.000], ["M9", 261.600, 392.000], ["M9", 261.600, 396.000], ["M9", 261.600, 400.000], ["M9", 261.600, 404.000], ["M9", 261.600, 408.000], ["M9", 261.600, 442.000], ["M9", 261.600, 446.000], ["M9", 261.600, 450.000], ["M9", 261.600, 454.000], ["M9", 261.600, 458.000], ["M9", 261.600, 492.000], ["M9", 261.600, 496.000], ["M9", 261.600, 500.000], ["M9", 261.600, 504.000], ["M9", 261.600, 508.000], ["M9", 261.600, 542.000], ["M9", 261.600, 546.000], ["M9", 261.600, 550.000], ["M9", 261.600, 554.000], ["M9", 261.600, 558.000], ["M9", 261.600, 592.000], ["M9", 261.600, 596.000], ["M9", 261.600, 600.000], ["M9", 261.600, 604.000], ["M9", 261.600, 608.000], ["M9", 311.600, 42.000], ["M9", 311.600, 46.000], ["M9", 311.600, 50.000], ["M9", 311.600, 54.000], ["M9", 311.600, 58.000], ["M9", 311.600, 92.000], ["M9", 311.600, 96.000], ["M9", 311.600, 100.000], ["M9", 311.600, 104.000], ["M9", 311.600, 108.000], ["M9", 311.600, 142.000], ["M9", 311.600, 146.000], ["M9", 311.600, 150.000], ["M9", 311.600, 154.000], ["M9", 311.600, 158.000], ["M9", 311.600, 192.000], ["M9", 311.600, 196.000], ["M9", 311.600, 200.000], ["M9", 311.600, 204.000], ["M9", 311.600, 208.000], ["M9", 311.600, 242.000], ["M9", 311.600, 246.000], ["M9", 311.600, 250.000], ["M9", 311.600, 254.000], ["M9", 311.600, 258.000], ["M9", 311.600, 292.000], ["M9", 311.600, 296.000], ["M9", 311.600, 300.000], ["M9", 311.600, 304.000], ["M9", 311.600, 308.000], ["M9", 311.600, 342.000], ["M9", 311.600, 346.000], ["M9", 311.600, 350.000], ["M9", 311.600, 354.000], ["M9", 311.600, 358.000], ["M9", 311.600, 392.000], ["M9", 311.600, 396.000], ["M9", 311.600, 400.000], ["M9", 311.600, 404.000], ["M9", 311.600, 408.000], ["M9", 311.600, 442.000], ["M9", 311.600, 446.000], ["M9", 311.600, 450.000], ["M9", 311.600, 454.000], ["M9", 311.600, 458.000], ["M9", 311.600, 492.000], ["M9", 311.600, 496.000], ["M9", 311.600, 500.000], ["M9", 311.600, 504.000], ["M9", 311.600, 508.000], ["M9", 311.600, 542.000], ["M9", 311.600, 546.000], ["M9", 311.600, 550.000], ["M9", 311.600, 554.000], ["M9", 311.600, 558.000], ["M9", 311.600, 592.000], ["M9", 311.600, 596.000], ["M9", 311.600, 600.000], ["M9", 311.600, 604.000], ["M9", 311.600, 608.000], ["M9", 361.600, 42.000], ["M9", 361.600, 46.000], ["M9", 361.600, 50.000], ["M9", 361.600, 54.000], ["M9", 361.600, 58.000], ["M9", 361.600, 92.000], ["M9", 361.600, 96.000], ["M9", 361.600, 100.000], ["M9", 361.600, 104.000], ["M9", 361.600, 108.000], ["M9", 361.600, 142.000], ["M9", 361.600, 146.000], ["M9", 361.600, 150.000], ["M9", 361.600, 154.000], ["M9", 361.600, 158.000], ["M9", 361.600, 192.000], ["M9", 361.600, 196.000], ["M9", 361.600, 200.000], ["M9", 361.600, 204.000], ["M9", 361.600, 208.000], ["M9", 361.600, 242.000], ["M9", 361.600, 246.000], ["M9", 361.600, 250.000], ["M9", 361.600, 254.000], ["M9", 361.600, 258.000], ["M9", 361.600, 292.000], ["M9", 361.600, 296.000], ["M9", 361.600, 300.000], ["M9", 361.600, 304.000], ["M9", 361.600, 308.000], ["M9", 361.600, 342.000], ["M9", 361.600, 346.000], ["M9", 361.600, 350.000], ["M9", 361.600, 354.000], ["M9", 361.600, 358.000], ["M9", 361.600, 392.000], ["M9", 361.600, 396.000], ["M9", 361.600, 400.000], ["M9", 361.600, 404.000], ["M9", 361.600, 408.000], ["M9", 361.600, 442.000], ["M9", 361.600, 446.000], ["M9", 361.600, 450.000], ["M9", 361.600, 454.000], ["M9", 361.600, 458.000], ["M9", 361.600, 492.000], ["M9", 361.600, 496.000], ["M9", 361.600, 500.000], ["M9", 361.600, 504.000], ["M9", 361.600, 508.000], ["M9", 361.600, 542.000], ["M9", 361.600, 546.000], ["M9", 361.600, 550.000], ["M9", 361.600, 554.000], ["M9", 361.600, 558.000], ["M9", 361.600, 592.000], ["M9", 361.600, 596.000], ["M9", 361.600, 600.000], ["M9", 361.600, 604.000], ["M9", 361.600, 608.000], ["M9", 411.600, 42.000], ["M9", 411.600, 46.000], ["M9", 411.600, 50.000], ["M9", 411.600, 54.000], ["M9", 411.600, 58.000], ["M9", 411.600, 92.000], ["M9", 411.600, 96.000], ["M9", 411.600, 100.000], ["M9", 411.600, 104.000], ["M9", 411.600, 108.000], ["M9", 411.600, 142.000], ["M9", 411.600, 146.000], ["M9", 411.600, 150.000], ["M9", 411.600, 154.000], ["M9", 411.600, 158.000], ["M9", 411.600, 192.000], ["M9", 411.600, 196.000], ["M9", 411.600, 200.000], ["M9", 411.600, 204.000], ["M9", 411.600, 208.000], ["M9", 411.600, 242.000], ["M9", 411.600, 246.000], ["M9", 411.600, 250.000], ["M9", 411.600, 254.000], ["M9", 411.600, 258.000], ["M9", 411.600, 292.000], ["M9", 411.600, 296.000], ["M9", 411.600, 300.000], ["M9", 411.600, 304.000], ["M9", 411.600, 308.000], ["M9", 411.600, 342.000], ["M9", 411.600, 346.000], ["M9", 411.600, 350.000], ["M9", 411.600, 354.000], ["M9", 411.600, 358.000], ["M9", 411.600, 392.000], ["M9", 411.600, 396.000], ["M9", 411.600, 400.000], ["M9", 411.600, 404.000], ["M9", 411.600, 408.000], ["M9", 411.600, 442.000], ["M9", 411.600, 446.000], ["M9", 411.600, 450.000], ["M9", 411.600, 454.000], ["M9", 411.600, 458.000], ["M9", 411.600, 492.000], ["M9", 411.600, 496.000], ["M9", 411.600, 500.000], ["M9", 411.600, 504.000], ["M9", 411.600, 508.000], ["M9", 411.600, 542.000], ["M9", 411.600, 546.000], ["M9", 411.600, 550.000], ["M9", 411.600, 554.000], ["M9", 411.600, 558.000], ["M9", 411.600, 592.000], ["M9", 411.600, 596.000], ["M9", 411.600, 600.000], ["M9", 411.600, 604.000], ["M9", 411.600, 608.000], ["M9", 461.600, 42.000], ["M9", 461.600, 46.000], ["M9", 461.600, 50.000], ["M9", 461.600, 54.000], ["M9", 461.600, 58.000], ["M9", 461.600, 92.000], ["M9", 461.600, 96.000], ["M9", 461.600, 100.000], ["M9", 461.600, 104.000], ["M9", 461.600, 108.000], ["M9", 461.600, 142.000], ["M9", 461.600, 146.000], ["M9", 461.600, 150.000], ["M9", 461.600, 154.000], ["M9", 461.600, 158.000], ["M9", 461.600, 192.000], ["M9", 461.600, 196.000], ["M9", 461.600, 200.000], ["M9", 461.600, 204.000], ["M9", 461.600, 208.000], ["M9", 461.600, 242.000], ["M9", 461.600, 246.000], ["M9", 461.600, 250.000], ["M9", 461.600, 254.000], ["M9", 461.600, 258.000], ["M9", 461.600, 292.000], ["M9", 461.600, 296.000], ["M9", 461.600, 300.000], ["M9", 461.600, 304.000], ["M9", 461.600, 308.000], ["M9", 461.600, 342.000], ["M9", 461.600, 346.000], ["M9", 461.600, 350.000], ["M9", 461.600, 354.000], ["M9", 461.600, 358.000], ["M9", 461.600, 392.000], ["M9", 461.600, 396.000], ["M9", 461.600, 400.000], ["M9", 461.600, 404.000], ["M9", 461.600, 408.000], ["M9", 461.600, 442.000], ["M9", 461.600, 446.000], ["M9", 461.600, 450.000], ["M9", 461.600, 454.000], ["M9", 461.600, 458.000], ["M9", 461.600, 492.000], ["M9", 461.600, 496.000], ["M9", 461.600, 500.000], ["M9", 461.600, 504.000], ["M9", 461.600, 508.000], ["M9", 461.600, 542.000], ["M9", 461.600, 546.000], ["M9", 461.600, 550.000], ["M9", 461.600, 554.000], ["M9", 461.600, 558.000], ["M9", 461.600, 592.000], ["M9", 461.600, 596.000], ["M9", 461.600, 600.000], ["M9", 461.600, 604.000], ["M9", 461.600, 608.000], ["M9", 511.600, 42.000], ["M9", 511.600, 46.000], ["M9", 511.600, 50.000], ["M9", 511.600, 54.000], ["M9", 511.600, 58.000], ["M9", 511.600, 92.000], ["M9", 511.600, 96.000], ["M9", 511.600, 100.000], ["M9", 511.600, 104.000], ["M9", 511.600, 108.000], ["M9", 511.600, 142.000], ["M9", 511.600, 146.000], ["M9", 511.600, 150.000], ["M9", 511.600, 154.000], ["M9", 511.600, 158.000], ["M9", 511.600, 192.000], ["M9", 511.600, 196.000], ["M9", 511.600, 200.000], ["M9", 511.600, 204.000], ["M9", 511.600, 208.000], ["M9", 511.600, 242.000], ["M9", 511.600, 246.000], ["M9", 511.600, 250.000], ["M9", 511.600, 254.000], ["M9", 511.600, 258.000], ["M9", 511.600, 292.000], ["M9", 511.600, 296.000], ["M9", 511.600, 300.000], ["M9", 511.600, 304.000], ["M9", 511.600, 308.000], ["M9", 511.600, 342.000], ["M9", 511.600, 346.000], ["M9", 511.600, 350.000], ["M9", 511.600, 354.000], ["M9", 511.600, 358.000], ["M9", 511.600, 392.000], ["M9", 511.600, 396.000], ["M9", 511.600, 400.000], ["M9", 511.600, 404.000], ["M9", 511.600, 408.000], ["M9", 511.600, 442.000], ["M9", 511.600, 446.000], ["M9", 511.600, 450.000], ["M9", 511.600, 454.000], ["M9", 511.600, 458.000], ["M9", 511.600, 492.000], ["M9", 511.600, 496.000], ["M9", 511.600, 500.000], ["M9", 511.600, 504.000], ["M9", 511.600, 508.000], ["M9", 511.600, 542.000], ["M9", 511.600, 546.000], ["M9", 511.600, 550.000], ["M9", 511.600, 554.000], ["M9", 511.600, 558.000], ["M9", 511.600, 592.000], ["M9", 511.600, 596.000], ["M9", 511.600, 600.000], ["M9", 511.600, 604.000], ["M9", 511.600, 608.000], ["M9", 561.600, 42.000], ["M9", 561.600, 46.000], ["M9", 561.600, 50.000], ["M9", 561.600, 54.000], ["M9", 561.600, 58.000], ["M9", 561.600, 92.000], ["M9", 561.600, 96.000], ["M9", 561.600, 100.000], ["M9", 561.600, 104.000], ["M9", 561.600, 108.000], ["M9", 561.600, 142.000], ["M9", 561.600, 146.000], ["M9", 561.600, 150.000], ["M9", 561.600, 154.000], ["M9", 561.600, 158.000], ["M9", 561.600, 192.000], ["M9", 561.600, 196.000], ["M9", 561.600, 200.000], ["M9", 561.600, 204.000], ["M9", 561.600, 208.000], ["M9", 561.600, 242.000], ["M9", 561.600, 246.000], ["M9", 561.600, 250.000], ["M9", 561.600, 254.000], ["M9", 561.600, 258.000], ["M9", 561.600, 292.000], ["M9", 561.600, 296.000], ["M9", 561.600, 300.000], ["M9", 561.600, 304.000], ["M9", 561.600, 308.000], ["M9", 561.600, 342.000], ["M9", 561.600, 346.000], ["M9", 561.600, 350.000], ["M9", 561.600, 354.000], ["M9", 561.600, 358.000], ["M9", 561.600, 392.000], ["M9", 561.600, 396.000], ["M9", 561.600, 400.000], ["M9", 561.600, 404.000], ["M9", 561.600, 408.000], ["M9", 561.600, 442.000], ["M9", 561.600, 446.000], ["M9", 561.600, 450.000], ["M9", 561.600, 454.000], ["M9", 561.600, 458.000], ["M9", 561.600, 492.000], ["M9", 561.600, 496.000], ["M9", 561.600, 500.000], ["M9", 561.600, 504.000], ["M9", 561.600, 508.000], ["M9", 561.600, 542.000], ["M9", 561.600, 546.000], ["M9", 561.600, 550.000], ["M9", 561.600, 554.000], ["M9", 561.600, 558.000], ["M9", 561.600, 592.000], ["M9", 561.600, 596.000], ["M9", 561.600, 600.000], ["M9", 561.600, 604.000], ["M9", 561.600, 608.000], ["M9", 611.600, 42.000], ["M9", 611.600, 46.000], ["M9", 611.600, 50.000], ["M9", 611.600, 54.000], ["M9", 611.600, 58.000], ["M9", 611.600, 92.000], ["M9", 611.600, 96.000], ["M9", 611.600, 100.000], ["M9", 611.600, 104.000], ["M9", 611.600, 108.000], ["M9", 611.600, 142.000], ["M9", 611.600, 146.000], ["M9", 611.600, 150.000], ["M9", 611.600, 154.000], ["M9", 611.600, 158.000], ["M9", 611.600, 192.000], ["M9", 611.600, 196.000], ["M9", 611.600, 200.000], ["M9", 611.600, 204.000], ["M9", 611.600, 208.000], ["M9", 611.600, 242.000], ["M9", 611.600, 246.000], ["M9", 611.600, 250.000], ["M9", 611.600, 254.000], ["M9", 611.600, 258.000], ["M9", 611.600, 292.000], ["M9", 611.600, 296.000], ["M9", 611.600, 300.000], ["M9", 611.600, 304.000], ["M9", 611.600, 308.000], ["M9", 611.600, 342.000], ["M9", 611.600, 346.000], ["M9", 611.600, 350.000], ["M9", 611.600, 354.000], ["M9", 611.600, 358.000], ["M9", 611.600, 392.000], ["M9", 611.600, 396.000], ["M9", 611.600, 400.000], ["M9", 611.600, 404.000], ["M9", 611.600, 408.000], ["M9", 611.600, 442.000], ["M9", 611.600, 446.000], ["M9", 611.600, 450.000], ["M9", 611.600, 454.000], ["M9", 611.600, 458.000], ["M9", 611.600, 492.000], ["M9", 611.600, 496.000], ["M9", 611.600, 500.000], ["M9", 611.600, 504.000], ["M9", 611.600, 508.000], ["M9", 611.600, 542.000], ["M9", 611.600, 546.000], ["M9", 611.600, 550.000], ["M9", 611.600, 554.000], ["M9", 611.600, 558.000], ["M9", 611.600, 592.000], ["M9", 611.600, 596.000], ["M9", 611.600, 600.000], ["M9", 611.600, 604.000], ["M9", 611.600, 608.000], ["M9", 661.600, 42.000], ["M9", 661.600, 46.000], ["M9", 661.600, 50.000], ["M9", 661.600, 54.000], ["M9", 661.600, 58.000], ["M9", 661.600, 92.000], ["M9", 661.600, 96.000], ["M9", 661.600, 100.000], ["M9", 661.600, 104.000], ["M9", 661.600, 108.000], ["M9", 661.600, 142.000], ["M9", 661.600, 146.000], ["M9", 661.600, 150.000], ["M9", 661.600, 154.000], ["M9", 661.600, 158.000], ["M9", 661.600, 192.000], ["M9", 661.600, 196.000], ["M9", 661.600, 200.000], ["M9", 661.600, 204.000], ["M9", 661.600, 208.000], ["M9", 661.600, 242.000], ["M9", 661.600, 246.000], ["M9", 661.600, 250.000], ["M9", 661.600, 254.000], ["M9", 661.600, 258.000], ["M9", 661.600, 292.000], ["M9", 661.600, 296.000], ["M9", 661.600, 300.000], ["M9", 661.600, 304.000], ["M9", 661.600, 308.000], ["M9", 661.600, 342.000], ["M9", 661.600, 346.000], ["M9", 661.600, 350.000], ["M9", 661.600, 354.000], ["M9", 661.600, 358.000], ["M9", 661.600, 392.000], ["M9", 661.600, 396.000], ["M9", 661.600, 400.000], ["M9", 661.600, 404.000], ["M9", 661.600, 408.000], ["M9", 661.600, 442.000], ["M9", 661.600, 446.000], ["M9", 661.600, 450.000], ["M9", 661.600, 454.000], ["M9", 661.600, 458.000], ["M9", 661.600, 492.000], ["M9", 661.600, 496.000], ["M9", 661.600, 500.000], ["M9", 661.600, 504.000], ["M9", 661.600, 508.000], ["M9", 661.600, 542.000], ["M9", 661.600, 546.000], ["M9", 661.600, 550.000], ["M9", 661.600, 554.000], ["M9", 661.600, 558.000], ["M9", 661.600, 592.000], ["M9", 661.600, 596.000], ["M9", 661.600, 600.000], ["M9", 661.600, 604.000], ["M9", 661.600, 608.000]]
