-f eco/turnaround/checks/xprop.f
tests/cases/xprop/bvalid_reset.sv
