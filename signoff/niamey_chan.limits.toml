# Niamey-SIC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 28,000 cells; the ceiling is twice that
cells = 56000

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
