-f eco/turnaround/checks/isolation_netlist.f
tests/cases/isolation/open_clamp_netlist.sv
