# simulations of the project's own checks: $(SIMULATE) FILELIST TOP LOG SECONDS [ARGUMENT ..]
SIMULATE = FLOW_THREADS=$(FLOW_THREADS) tclsh tools/simulate.tcl
