# Niamey-SIC block (top level): the specification's limits
kind = "block"
kit = "asap7"

# first planned at 16,000 cells of its own; after three rounds of area work on the
# solver and the reference intake synthesis gave 49,874, so the plan is corrected to
# 50,000 and the ceiling is twice that
cells = 100000

[limits]
# 2.0% of 0.7 V at 1.25 times peak power, so 1.6% at the measured peak
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cell_in*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["txref_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_out*"]
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]

[[timing.port]]
name = ["axil_phase"]
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the workload's FIGURE lines
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 12288

[[goal]]
figure = "bench_cpi_cycles"
max = 8192

[[goal]]
figure = "bench_residual_gaps"
max = 0

# outline at RTL freeze: eight partitions at 53% utilisation, the spine, the west column
# and the channels (429,220 um2 in the routed top of commit 552309d), with room for the
# partitions' 2%
[[goal]]
figure = "die_area_um2"
max = 438000
