-f tests/isolation/niamey.f
tests/cases/isolation/open_clamp_request.sv
