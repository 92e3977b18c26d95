# Tools of the flow. Everything that names them stays in tools/; the Makefile calls
# these variables only.
FLOW_THREADS ?= 8

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# synthesis: tools/synth.tcl LEVEL OUT [PARAMETER=VALUE ..]
SYNTHESIZE = FLOW_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl

# synthesis of one module of a patched RTL tree, for an ECO:
# tools/eco_synth.tcl MODULE RTL_DIR OUT SDC
ECO_SYNTHESIZE = FLOW_THREADS=$(FLOW_THREADS) gatesyn tools/eco_synth.tcl

# floorplan, placement and views: a Tcl script in OpenROAD's commands
LAYOUT = FLOW_THREADS=$(FLOW_THREADS) laypnr -threads $(FLOW_THREADS) -no_splash -exit

# equivalence of a placed netlist with the RTL: tools/equiv.tcl LEVEL NETLIST FOLDER
EQUIVALENCE = FLOW_THREADS=$(FLOW_THREADS) tclsh tools/equiv.tcl
