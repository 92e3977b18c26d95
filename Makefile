include tools/tools.mk
include tools/checks.mk

# the kit's views as installed, also for a shell that sets nothing
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

FLOW := build/flow
CHAN := $(FLOW)/niamey_chan
TOP := $(FLOW)/niamey

# RTL_DIR may name a snapshot of rtl/ to build, such as an exported commit
RTL_DIR ?= rtl
export RTL_DIR
LIB_RTL := $(sort $(wildcard $(RTL_DIR)/lib/*.sv))
CHAN_RTL := $(sort $(wildcard $(RTL_DIR)/chan/*.sv))
TOP_RTL := $(sort $(wildcard $(RTL_DIR)/top/*.sv))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

# A stage runs again only when the content of its inputs changed: its fingerprint file
# is rewritten only then, and the stage depends on that file's date alone.
# The scratch file is named by the shell's process, so that makes side by side don't clash.
fingerprint = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).$$$$ && \
	if cmp -s $(1).$$$$ $(1); then rm -f $(1).$$$$; else mv -f $(1).$$$$ $(1); fi

.PHONY: all chan chan-synth chan-floorplan chan-global-place chan-constraints chan-equiv chan-place chan-timing \
	chan-abstract top top-synth top-floorplan top-global-place top-constraints top-place top-timing images check \
	check-chan check-top rtl-head clean-flow ci ci-model ci-bench ci-unit ci-flow ci-equiv ci-early ci-floorplan FORCE

all: chan top images check

MODES := func scan_shift

chan: chan-synth chan-floorplan chan-global-place chan-constraints chan-equiv chan-place chan-timing chan-abstract
top: top-synth top-floorplan top-global-place top-constraints top-place top-timing

# partition

chan-synth: $(CHAN)/synth.v
chan-floorplan: $(CHAN)/floorplan.odb
chan-global-place: $(CHAN)/global_place.odb
chan-constraints: $(CHAN)/constraints.done
chan-equiv: $(CHAN)/equiv.done
chan-place: $(CHAN)/place.odb
chan-timing: $(CHAN)/place_timing_func.txt
chan-abstract: $(CHAN)/abstract.done

$(CHAN)/synth.sum: FORCE
	@$(call fingerprint,$@,$(LIB_RTL) $(CHAN_RTL) tools/synth.tcl flow/sdc/niamey_chan_func.sdc)
$(CHAN)/synth.v: $(CHAN)/synth.sum
	$(SYNTHESIZE) niamey_chan $(CHAN) > $(CHAN)/synth.log 2>&1 || { tail -n 20 $(CHAN)/synth.log; exit 1; }

$(CHAN)/floorplan.sum: FORCE $(CHAN)/synth.v
	@$(call fingerprint,$@,$(CHAN)/synth.v $(FLOW_LIB) flow/sdc/niamey_chan_*.sdc \
		flow/niamey_chan/setup.tcl flow/niamey_chan/floorplan.tcl flow/niamey_chan/macros.tcl flow/niamey_chan/pdn.tcl)
$(CHAN)/floorplan.odb: $(CHAN)/floorplan.sum
	$(LAYOUT) -log $(CHAN)/floorplan.log flow/niamey_chan/floorplan.tcl

$(CHAN)/global_place.sum: FORCE $(CHAN)/floorplan.odb
	@$(call fingerprint,$@,$(CHAN)/floorplan.odb $(FLOW_LIB) flow/sdc/niamey_chan_flow.sdc flow/sdc/niamey_chan_func.sdc \
		flow/niamey_chan/setup.tcl flow/niamey_chan/global_place.tcl)
$(CHAN)/global_place.odb: $(CHAN)/global_place.sum
	$(LAYOUT) -log $(CHAN)/global_place.log flow/niamey_chan/global_place.tcl

# every mode's constraints on the placed netlist, with its scan ports driven
$(CHAN)/constraints.sum: FORCE $(CHAN)/global_place.odb
	@$(call fingerprint,$@,$(CHAN)/global_place.odb $(FLOW_LIB) flow/sdc/niamey_chan_*.sdc flow/check/check_constraints.tcl)
$(CHAN)/constraints.done: $(CHAN)/constraints.sum
	for mode in $(MODES); do \
		FLOW_LEVEL=niamey_chan FLOW_STAGE=global_place FLOW_MODE=$$mode \
			$(LAYOUT) -log $(CHAN)/constraints_$$mode.log flow/check/check_constraints.tcl || exit 1; \
	done
	touch $@

# the last netlist of placement against the RTL
$(CHAN)/equiv.sum: FORCE $(CHAN)/global_place.odb
	@$(call fingerprint,$@,$(CHAN)/global_place.v $(LIB_RTL) $(CHAN_RTL) tools/equiv.tcl tools/equiv.yaml)
$(CHAN)/equiv.done: $(CHAN)/equiv.sum
	$(EQUIVALENCE) niamey_chan $(CHAN)/global_place.v $(CHAN)/equiv
	touch $@

$(CHAN)/place.sum: FORCE $(CHAN)/global_place.odb
	@$(call fingerprint,$@,$(CHAN)/global_place.odb $(FLOW_LIB) flow/sdc/niamey_chan_flow.sdc flow/sdc/niamey_chan_func.sdc \
		flow/niamey_chan/place.tcl)
$(CHAN)/place.odb: $(CHAN)/place.sum
	$(LAYOUT) -log $(CHAN)/place.log flow/niamey_chan/place.tcl

$(CHAN)/timing.sum: FORCE $(CHAN)/place.odb
	@$(call fingerprint,$@,$(CHAN)/place.odb flow/lib/timing.tcl flow/sdc/niamey_chan_*.sdc)
$(CHAN)/place_timing_func.txt: $(CHAN)/timing.sum
	FLOW_LEVEL=niamey_chan FLOW_STAGE=place $(LAYOUT) -log $(CHAN)/place_timing.log flow/lib/timing.tcl

$(CHAN)/abstract.sum: FORCE $(CHAN)/place.odb
	@$(call fingerprint,$@,$(CHAN)/place.odb flow/niamey_chan/abstract.tcl flow/sdc/niamey_chan_*.sdc)
$(CHAN)/abstract.done: $(CHAN)/abstract.sum
	for corner in SS TT FF; do \
		FLOW_CORNER=$$corner $(LAYOUT) -log $(CHAN)/abstract_$$corner.log flow/niamey_chan/abstract.tcl || exit 1; \
	done
	touch $@

# top

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-constraints: $(TOP)/constraints.done
top-place: $(TOP)/place.odb
top-timing: $(TOP)/place_timing_func.txt

# Synthesis takes the placed partition's abstract, so that the early checks need no
# routed partition; the layout stages take the routed partition's views.
$(TOP)/synth.sum: FORCE $(CHAN)/abstract.done
	@$(call fingerprint,$@,$(LIB_RTL) $(CHAN_RTL) $(TOP_RTL) tools/synth.tcl flow/sdc/niamey_func.sdc \
		$(CHAN)/niamey_chan_SS.lib $(CHAN)/niamey_chan.lef)
$(TOP)/synth.v: $(TOP)/synth.sum
	$(SYNTHESIZE) niamey $(TOP) > $(TOP)/synth.log 2>&1 || { tail -n 20 $(TOP)/synth.log; exit 1; }

$(TOP)/floorplan.sum: FORCE $(TOP)/synth.v $(CHAN)/views.done
	@$(call fingerprint,$@,$(TOP)/synth.v $(FLOW_LIB) flow/sdc/niamey_*.sdc $(CHAN)/views/niamey_chan.lef \
		$(CHAN)/outline.txt flow/niamey/setup.tcl flow/niamey/floorplan.tcl flow/niamey/pdn.tcl)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(LAYOUT) -log $(TOP)/floorplan.log flow/niamey/floorplan.tcl

$(TOP)/global_place.sum: FORCE $(TOP)/floorplan.odb
	@$(call fingerprint,$@,$(TOP)/floorplan.odb $(FLOW_LIB) flow/sdc/niamey_flow.sdc flow/sdc/niamey_func.sdc \
		flow/niamey/setup.tcl flow/niamey/global_place.tcl $(CHAN)/views/niamey_chan_SS.lib)
$(TOP)/global_place.odb: $(TOP)/global_place.sum
	$(LAYOUT) -log $(TOP)/global_place.log flow/niamey/global_place.tcl

$(TOP)/constraints.sum: FORCE $(TOP)/global_place.odb
	@$(call fingerprint,$@,$(TOP)/global_place.odb $(FLOW_LIB) flow/sdc/niamey_*.sdc flow/check/check_constraints.tcl \
		$(CHAN)/views/niamey_chan_SS.lib)
$(TOP)/constraints.done: $(TOP)/constraints.sum
	for mode in $(MODES); do \
		FLOW_LEVEL=niamey FLOW_STAGE=global_place FLOW_MODE=$$mode \
			$(LAYOUT) -log $(TOP)/constraints_$$mode.log flow/check/check_constraints.tcl || exit 1; \
	done
	touch $@

$(TOP)/place.sum: FORCE $(TOP)/global_place.odb
	@$(call fingerprint,$@,$(TOP)/global_place.odb $(FLOW_LIB) flow/sdc/niamey_flow.sdc flow/sdc/niamey_func.sdc \
		flow/niamey/place.tcl $(CHAN)/views/niamey_chan_SS.lib)
$(TOP)/place.odb: $(TOP)/place.sum
	$(LAYOUT) -log $(TOP)/place.log flow/niamey/place.tcl

$(TOP)/timing.sum: FORCE $(TOP)/place.odb
	@$(call fingerprint,$@,$(TOP)/place.odb flow/lib/timing.tcl flow/sdc/niamey_*.sdc $(CHAN)/views/niamey_chan_SS.lib)
$(TOP)/place_timing_func.txt: $(TOP)/timing.sum
	FLOW_LEVEL=niamey FLOW_STAGE=place $(LAYOUT) -log $(TOP)/place_timing.log flow/lib/timing.tcl

# pictures of the routed levels, drawn from the DEF by OpenROAD's viewer and made small

images: doc/images/niamey_chan.png doc/images/niamey.png

$(CHAN)/image.sum: FORCE $(CHAN)/final.gds
	@$(call fingerprint,$@,$(CHAN)/final.def flow/lib/image.tcl)
doc/images/niamey_chan.png: $(CHAN)/image.sum
	FLOW_LEVEL=niamey_chan FLOW_STAGE=final FLOW_IMAGE=$(CHAN)/final.png FLOW_IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/image.tcl
	convert $(CHAN)/final.png -resize 300x -colors 32 -set comment "generated by make images from the routed partition" $@
$(TOP)/image.sum: FORCE $(TOP)/final.gds
	@$(call fingerprint,$@,$(TOP)/final.def $(CHAN)/views/niamey_chan.lef flow/lib/image.tcl)
doc/images/niamey.png: $(TOP)/image.sum
	FLOW_LEVEL=niamey FLOW_STAGE=final FLOW_IMAGE=$(TOP)/final.png FLOW_IMAGE_WIDTH=3600 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/image.tcl
	convert $(TOP)/final.png -resize 600x -colors 32 -set comment "generated by make images from the routed top" $@

# floorplan and scan targets on the placed levels

check: check-chan check-top
check-chan: $(CHAN)/place.odb
	FLOW_LEVEL=niamey_chan openroad -no_splash -exit flow/check/check_floorplan.tcl
	@$(call expect_failure,$(CHECKS)/floorplan/tolerance,$(CHECKS)/floorplan/tolerance/output.log,^FAIL utilisation [0-9.]+%,\
		FLOW_LEVEL=niamey_chan FLOORPLAN_UTILISATION_TOLERANCE=0 openroad -no_splash -exit flow/check/check_floorplan.tcl)
check-top: $(TOP)/place.odb
	FLOW_LEVEL=niamey openroad -no_splash -exit flow/check/check_floorplan.tcl

# the committed RTL of HEAD, for builds beside work in progress
rtl-head:
	rm -rf $(FLOW)/rtl_head && mkdir -p $(FLOW)/rtl_head && git archive HEAD rtl | tar -x -C $(FLOW)/rtl_head --strip-components=1

clean-flow:
	rm -rf $(FLOW)

# The top-level bench on the RTL in the simulator, once for each entry of the bench's plusargs
# in design.json, each into its own log named after its test and seed. Verilator's own plusargs
# pass through unread, and the simulator starts from X where Verilator starts from a random state.
BENCH := build/bench
BENCH_SECONDS ?= 600
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_BAD := $(BENCH)/wrong_residual
.PHONY: bench

bench:
	rm -rf $(BENCH) && mkdir -p $(BENCH)
	python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' > $(BENCH)/runs.txt
	status=0; runs=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -E 's/ ?[+]verilator[+][^ ]*//g; s/[+](test|seed)=//g; s/[+=]//g; s/ /_/g'); \
		if [ -e $(BENCH)/$$name.log ]; then echo "FAIL two runs write $(BENCH)/$$name.log"; status=1; continue; fi; \
		runs=$$((runs + 1)); \
		$(SIMULATE) design.json $(BENCH_TOP) $(BENCH)/$$name.log $(BENCH_SECONDS) $$plusargs < /dev/null || status=1; \
	done < $(BENCH)/runs.txt; \
	[ $$runs -gt 0 ] || { echo "FAIL no bench runs in design.json"; status=1; }; \
	mkdir -p $(BENCH_BAD)/cases && cp -r tests/cases/workload $(BENCH_BAD)/cases/ && \
	awk 'NR == 1000 { digits = "0123456789abcdef"; last = substr($$0, length($$0)); \
		$$0 = substr($$0, 1, length($$0) - 1) substr(digits, index(digits, last) % 16 + 1, 1) } 1' \
		tests/cases/workload/res0.hex > $(BENCH_BAD)/cases/workload/res0.hex && \
	$(call expect_failure,$(BENCH_BAD),$(BENCH_BAD)/workload.log,^error: cycle [0-9]+: 1 residuals wrong; first: res_out0 CPI 0 cell 999 ,\
		$(SIMULATE) design.json $(BENCH_TOP) $(BENCH_BAD)/workload.log $(BENCH_SECONDS) +test=workload +cases=$(BENCH_BAD)/cases) || status=1; \
	exit $$status

# continuous integration: every step runs, each into its own log under build/ci, and the
# target fails when any of them failed or ran past CI_STEP_SECONDS
CI := build/ci

# sign-off checks of the function, coverage and mutants included
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 8
CI_STEP_SECONDS ?= 1800
CI_STEPS := ci-model ci-bench bench ci-unit ci-flow ci-equiv ci-early ci-floorplan

ci:
	@rm -rf $(CI) && mkdir -p $(CI); \
	passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if timeout $(CI_STEP_SECONDS) $(MAKE) --no-print-directory $$step > $(CI)/$$step.log 2>&1; then \
			result=pass; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-4s  %-13s %5d s  %s\n' $$result $$step $$(($$(date +%s) - start)) $(CI)/$$step.log; \
		if [ $$result = FAIL ]; then tail -n 25 $(CI)/$$step.log | sed 's/^/      /'; fi; \
	done; \
	echo "ci took $$(($$(date +%s) - begin)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	python3 -m model.selftest
	python3 model/solver.py --selftest
	python3 -m model.gen_cases --check

# Both levels run side by side, each into its own log, and each runs also when the other fails.
CI_SIDE_JOBS ?= 7
ci-bench:
	signoff run signoff/niamey_chan.toml -j $(CI_SIDE_JOBS) --only $(CI_CHECKS) --out $(CI)/signoff_chan \
		> $(CI)/signoff_chan.log 2>&1 & chan=$$!; \
	signoff run signoff/niamey.toml -j $(CI_SIDE_JOBS) --only $(CI_CHECKS) --out $(CI)/signoff_top \
		> $(CI)/signoff_top.log 2>&1 & top=$$!; \
	status=0; \
	wait $$chan || status=1; wait $$top || status=1; \
	tail -n 8 $(CI)/signoff_chan.log $(CI)/signoff_top.log; \
	exit $$status

# The top's unit bench asserts that the registers behind the reset gates are clear at every
# release of the core reset, on which the gates' false path rests.
ci-unit:
	$(SIMULATE) tb/unit/top/files.f niamey_top_tb $(CI)/unit_top.log 900

# the partition from a clean build through global placement, held to its constraints
ci-flow:
	rm -rf $(CHAN)
	$(MAKE) --no-print-directory chan-global-place chan-constraints

ci-equiv:
	$(MAKE) --no-print-directory chan-equiv

# the partition on its globally placed DEF, the top on its synthesized netlist
ci-early:
	status=0; \
	signoff run signoff/niamey_chan.toml -j $(CI_JOBS) --early $(CHAN)/global_place.def --out $(CI)/early_chan || status=1; \
	$(MAKE) --no-print-directory top-synth && \
	signoff run signoff/niamey.toml -j $(CI_JOBS) --early $(TOP)/synth.v --out $(CI)/early_top || status=1; \
	exit $$status

# Global placement leaves cells in the keep-outs, so the check takes the legal placement.
ci-floorplan:
	$(MAKE) --no-print-directory check-chan

# own checks beside sign-off (Niamey-SIC checks beside sign-off)

CHECKS := build/checks
NETLISTS := $(CHECKS)/netlist

# Every check also runs on a bad input of its own, which must fail with the message expected.
# $(call expect_failure,FOLDER,LOG,PATTERN,COMMAND) runs COMMAND with its output in
# FOLDER/output.log, and is false unless it fails and LOG has a line that matches PATTERN.
expect_failure = { mkdir -p $(1); \
	if $(4) > $(1)/output.log 2>&1; then echo "bad case $(1) passed the check"; false; \
	elif line=$$(grep -m 1 -E '$(3)' $(2)); then echo "bad case $(1) failed as expected: $$line"; \
	else echo "bad case $(1) failed without the message expected, see $(2)"; false; fi; }
.PHONY: checks check-scan check-isolation check-xprop check-cells
checks: check-scan check-isolation check-xprop check-cells

# the routed levels' netlists, without fill, decap and taps
$(NETLISTS)/niamey_chan.v: $(CHAN)/final.gds
	mkdir -p $(NETLISTS)
	cp $(CHAN)/final.v $@
$(NETLISTS)/niamey.v: $(TOP)/final.gds
	mkdir -p $(NETLISTS)
	cp $(TOP)/final.v $@
$(CHECKS)/cells/asap7_cells.v: tests/scan/cell_models.tcl rtl/lib/sim/icg_model.v
	tclsh tests/scan/cell_models.tcl $(CHECKS)/cells rtl/lib/sim/icg_model.v

check-scan: $(NETLISTS)/niamey_chan.v $(NETLISTS)/niamey.v $(CHECKS)/cells/asap7_cells.v
	status=0; \
	for level in niamey_chan niamey; do \
		tclsh tests/scan/chains.tcl $$level $(FLOW) $(NETLISTS) $(CHECKS)/scan/$$level && \
		$(SIMULATE) tests/scan/$$level.f scan_flush_tb $(CHECKS)/scan/$$level/flush.log 900 || status=1; \
	done; \
	tclsh tests/scan/break_link.tcl $(NETLISTS)/niamey_chan.v $(CHAN)/scan_chains.tsv tests/cases/scan/skipped_flop.tsv \
		$(CHECKS)/scan/skipped_flop/niamey_chan.v && \
	tclsh tests/scan/chains.tcl niamey_chan $(FLOW) $(NETLISTS) $(CHECKS)/scan/skipped_flop && \
	$(call expect_failure,$(CHECKS)/scan/skipped_flop,$(CHECKS)/scan/skipped_flop/flush.log,^FAIL chain on scan_in\[1\]:,\
		$(SIMULATE) tests/cases/scan/skipped_flop.f scan_flush_tb $(CHECKS)/scan/skipped_flop/flush.log 900) || status=1; \
	exit $$status

check-isolation: $(TOP)/synth.v $(NETLISTS)/niamey_chan.v $(NETLISTS)/niamey.v $(CHECKS)/cells/asap7_cells.v
	tclsh tests/isolation/prepare.tcl rtl $(TOP)/synth_registers.tsv $(CHECKS)/isolation
	$(SIMULATE) tests/isolation/niamey.f isolation_tb $(CHECKS)/isolation/isolation.log 900 zero-start
	@$(call expect_failure,$(CHECKS)/isolation/open_clamp,$(CHECKS)/isolation/open_clamp/isolation.log,^FAIL cycle [0-9]+: X on outputs: .*res_tvalid 0000x000,\
		$(SIMULATE) tests/cases/isolation/open_clamp.f isolation_tb $(CHECKS)/isolation/open_clamp/isolation.log 900 zero-start)
	@$(call expect_failure,$(CHECKS)/isolation/open_clamp_enable,$(CHECKS)/isolation/open_clamp_enable/isolation.log,^FAIL cycle [0-9]+: X in 1 registers of the top,\
		$(SIMULATE) tests/cases/isolation/open_clamp_enable.f isolation_tb $(CHECKS)/isolation/open_clamp_enable/isolation.log 900 zero-start)
	@$(call expect_failure,$(CHECKS)/isolation/open_clamp_request,$(CHECKS)/isolation/open_clamp_request/isolation.log,^FAIL cycle [0-9]+: X on outputs: .*res_tvalid 000x0000,\
		$(SIMULATE) tests/cases/isolation/open_clamp_request.f isolation_tb $(CHECKS)/isolation/open_clamp_request/isolation.log 900 zero-start)
	tclsh tests/isolation/netlist.tcl $(NETLISTS)/niamey.v $(NETLISTS)/niamey_chan.v $(CHECKS)/isolation_netlist
	$(SIMULATE) tests/isolation/niamey_netlist.f isolation_tb $(CHECKS)/isolation_netlist/isolation.log 1800 zero-start
	@$(call expect_failure,$(CHECKS)/isolation_netlist/open_clamp,$(CHECKS)/isolation_netlist/open_clamp/isolation.log,^FAIL cycle [0-9]+: X on outputs: .*res_tvalid 0000x000,\
		$(SIMULATE) tests/cases/isolation/open_clamp_netlist.f isolation_tb $(CHECKS)/isolation_netlist/open_clamp/isolation.log 1800 zero-start)

check-xprop:
	$(SIMULATE) tests/xprop/niamey.f xprop_tb $(CHECKS)/xprop/xprop.log 900
	@$(call expect_failure,$(CHECKS)/xprop/bvalid_reset,$(CHECKS)/xprop/bvalid_reset/xprop.log,^FAIL cycle [0-9]+: X on AXI4-Lite outputs: .*bvalid x,\
		$(SIMULATE) tests/cases/xprop/bvalid_reset.f xprop_tb $(CHECKS)/xprop/bvalid_reset/xprop.log 900)

# the partition first, since the top's count reads the partition's
check-cells: $(CHAN)/final.gds $(TOP)/final.gds
	status=0; \
	timeout 600 env FLOW_LEVEL=niamey_chan $(LAYOUT) flow/check/check_cells.tcl || status=1; \
	timeout 600 env FLOW_LEVEL=niamey $(LAYOUT) flow/check/check_cells.tcl || status=1; \
	$(call expect_failure,$(CHECKS)/cells/slvt_limit,$(CHECKS)/cells/slvt_limit/output.log,^FAIL niamey_chan: .* above 1.0%,\
		timeout 600 env FLOW_LEVEL=niamey_chan FLOW_CHECK_DEF=$(CHAN)/final.def CELLS_SLVT_LIMIT=1 \
		$(LAYOUT) flow/check/check_cells.tcl) || status=1; \
	exit $$status

# Flat timing and the clock tree over the whole block, on the routed top and its
# extraction; FLAT_STAGE=place judges the placed top with estimated wires instead.
FLAT := $(CHECKS)/flat
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),place)
FLAT_TOP_NETLIST := $(FLAT)/niamey_place.v
FLAT_TOP_SPEF := $(FLAT)/niamey_place.spef
FLAT_ESTIMATE := 1
FLAT_TOP_INPUT := $(FLAT_TOP_NETLIST)
else
FLAT_TOP_NETLIST := $(TOP)/final.v
FLAT_TOP_SPEF := $(TOP)/final_CORNER.spef
FLAT_ESTIMATE := 0
FLAT_TOP_INPUT := $(TOP)/final.gds
endif
FLAT_ENV = FLAT_OUT=$(FLAT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ESTIMATE=$(FLAT_ESTIMATE)
.PHONY: check-flat check-clock-tree

$(FLAT)/niamey_place.v: $(TOP)/place.odb flow/check/flat_estimate.tcl
	FLAT_OUT=$(FLAT) $(LAYOUT) flow/check/flat_estimate.tcl

check-flat: $(FLAT_TOP_INPUT) $(CHAN)/final.gds
	mkdir -p $(FLAT)
	status=0; \
	for corner in SS FF; do for mode in $(MODES); do \
		timeout 1800 env $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			$(LAYOUT) -log $(FLAT)/flat_$${mode}_$$corner.log flow/check/flat_timing.tcl || status=1; \
	done; done; \
	$(call expect_failure,$(FLAT)/slack_floor,$(FLAT)/slack_floor/output.log,^flat timing scan_shift SS setup: .* FAIL,\
		timeout 1800 env $(FLAT_ENV) FLAT_OUT=$(FLAT)/slack_floor FLAT_CORNER=SS FLAT_MODE=scan_shift FLAT_SLACK_FLOOR=10000 \
			$(LAYOUT) flow/check/flat_timing.tcl) || status=1; \
	exit $$status

check-clock-tree: $(FLAT_TOP_INPUT) $(CHAN)/final.gds
	mkdir -p $(FLAT)
	status=0; \
	for level in niamey_chan niamey; do for corner in SS FF; do \
		timeout 1800 env $(FLAT_ENV) FLAT_LEVEL=$$level FLAT_CORNER=$$corner \
			$(LAYOUT) -log $(FLAT)/clock_tree_$${level}_$$corner.log flow/check/clock_tree.tcl || status=1; \
	done; done; \
	$(call expect_failure,$(FLAT)/insertion_limit,$(FLAT)/insertion_limit/output.log,^insertion [0-9.]+ ps over 100.0 ps,\
		timeout 1800 env $(FLAT_ENV) FLAT_OUT=$(FLAT)/insertion_limit FLAT_LEVEL=niamey_chan FLAT_CORNER=SS \
			CLOCK_INSERTION_LIMIT=100 $(LAYOUT) flow/check/clock_tree.tcl) || status=1; \
	exit $$status
include flow/backend.mk
include flow/handoff.mk
