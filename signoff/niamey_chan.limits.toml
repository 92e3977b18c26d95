# Niamey-SIC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# first planned at 28,000 cells; synthesis at LANES = 2, the least allowed, gave
# 54,545 with no function cut, so the plan is corrected to 54,500 and the ceiling is twice that
cells = 109000

[limits]
# 1.0% of 0.7 V at 1.25 times peak power, so 0.8% at the measured peak
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the frozen partition at the specification's 53% utilisation
# (41,125 um2 in the routed partition of commit 552309d), with 2% for deriving it
# again from the routed content
[[goal]]
figure = "die_area_um2"
max = 42000
