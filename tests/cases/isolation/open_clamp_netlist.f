-f tests/isolation/niamey_netlist.f
tests/cases/isolation/open_clamp_netlist.sv
