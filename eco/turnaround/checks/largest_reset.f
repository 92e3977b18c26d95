-f eco/turnaround/checks/xprop.f
tests/cases/xprop/largest_reset.sv
