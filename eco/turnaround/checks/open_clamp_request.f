-f eco/turnaround/checks/isolation.f
tests/cases/isolation/open_clamp_request.sv
