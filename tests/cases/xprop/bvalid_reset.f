-f tests/xprop/niamey.f
tests/cases/xprop/bvalid_reset.sv
