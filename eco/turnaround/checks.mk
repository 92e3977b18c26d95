# The project's own checks on the ECO'd top with the released partition in its eight places,
# and on the patched sources. They judge the ECO's build as it stands, so make eco-layout
# comes first; a missing file fails the check.
ECO_CHECKS := $(ECO)/checks
ECO_NETLISTS := $(ECO_CHECKS)/netlist
ECO_LISTS := eco/turnaround/checks

# release 1.1's ID, and TURNAROUND, the last register below LOAD0, which reads 0 after reset
ECO_ID := 4E530101
ECO_TURNAROUND := 028

ECO_CHECK_STEPS := eco-check-scan eco-check-isolation eco-check-xprop eco-check-cells eco-check-flat \
	eco-check-clock-tree eco-check-floorplan eco-check-views eco-check-upf
.PHONY: eco-checks $(ECO_CHECK_STEPS)

# every step runs, also after a failure, each into its own log
eco-checks:
	@mkdir -p $(ECO_CHECKS)/steps && rm -f $(ECO_CHECKS)/steps/*; \
	begin=$$(date +%s); failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(ECO_CHECKS)/steps/$$step.log 2>&1; then \
			result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-4s  %-20s %5d s  %s\n' $$result $$step $$(($$(date +%s) - start)) $(ECO_CHECKS)/steps/$$step.log; \
		if [ $$result = FAIL ]; then tail -n 15 $(ECO_CHECKS)/steps/$$step.log | sed 's/^/      /'; fi; \
	done; \
	echo "eco checks took $$(($$(date +%s) - begin)) s, $$failed failed"; \
	[ $$failed -eq 0 ]

$(ECO_NETLISTS)/niamey.v: $(ECO_FLOW)/final.v
	mkdir -p $(ECO_NETLISTS)
	cp $< $@
$(ECO_NETLISTS)/niamey_chan.v: $(CHAN)/final.v
	mkdir -p $(ECO_NETLISTS)
	cp $< $@
$(ECO_CHECKS)/cells/asap7_cells.v: tests/scan/cell_models.tcl $(ECO)/src.done
	tclsh tests/scan/cell_models.tcl $(ECO_CHECKS)/cells $(ECO_SRC)/rtl/lib/sim/icg_model.v

# every chain of the ECO's record, the partitions' through the clamps included
eco-check-scan: $(ECO_NETLISTS)/niamey.v $(ECO_NETLISTS)/niamey_chan.v $(ECO_CHECKS)/cells/asap7_cells.v
	status=0; \
	tclsh tests/scan/chains.tcl niamey $(FLOW) $(ECO_NETLISTS) $(ECO_CHECKS)/scan/niamey $(ECO_FLOW)/scan_chains.tsv && \
	$(SIMULATE) $(ECO_LISTS)/scan.f scan_flush_tb $(ECO_CHECKS)/scan/niamey/flush.log 900 || status=1; \
	tclsh tests/scan/break_link.tcl $(ECO_NETLISTS)/niamey.v $(ECO_FLOW)/scan_chains.tsv tests/cases/scan/skipped_monitor_flop.tsv \
		$(ECO_CHECKS)/scan/skipped_flop/niamey.v && \
	tclsh tests/scan/chains.tcl niamey $(FLOW) $(ECO_NETLISTS) $(ECO_CHECKS)/scan/skipped_flop $(ECO_FLOW)/scan_chains.tsv && \
	$(call expect_failure,$(ECO_CHECKS)/scan/skipped_flop,$(ECO_CHECKS)/scan/skipped_flop/flush.log,^FAIL chain on scan_in\[34\]:,\
		$(SIMULATE) $(ECO_LISTS)/skipped_flop.f scan_flush_tb $(ECO_CHECKS)/scan/skipped_flop/flush.log 900) || status=1; \
	exit $$status

# the patched RTL and the routed netlists, with the ID and the registers of release 1.1
ECO_REGISTERS := +id=$(ECO_ID) +last_address=$(ECO_TURNAROUND)
ECO_ISOLATION := $(ECO_CHECKS)/isolation
ECO_ISOLATION_NETLIST := $(ECO_CHECKS)/isolation_netlist

eco-check-isolation: $(ECO)/src.done $(ECO_NETLISTS)/niamey.v $(ECO_NETLISTS)/niamey_chan.v $(ECO_CHECKS)/cells/asap7_cells.v
	status=0; \
	tclsh tests/isolation/prepare.tcl $(ECO_SRC)/rtl $(ECO)/synth/synth_registers.tsv $(ECO_ISOLATION) && \
	$(SIMULATE) $(ECO_LISTS)/isolation.f isolation_tb $(ECO_ISOLATION)/isolation.log 900 zero-start $(ECO_REGISTERS) || status=1; \
	$(call expect_failure,$(ECO_ISOLATION)/open_clamp,$(ECO_ISOLATION)/open_clamp/isolation.log,^FAIL cycle [0-9]+: X on outputs: .*res_tvalid 0000x000,\
		$(SIMULATE) $(ECO_LISTS)/open_clamp.f isolation_tb $(ECO_ISOLATION)/open_clamp/isolation.log 900 zero-start $(ECO_REGISTERS)) || status=1; \
	$(call expect_failure,$(ECO_ISOLATION)/open_clamp_enable,$(ECO_ISOLATION)/open_clamp_enable/isolation.log,^FAIL cycle [0-9]+: X in 1 registers of the top,\
		$(SIMULATE) $(ECO_LISTS)/open_clamp_enable.f isolation_tb $(ECO_ISOLATION)/open_clamp_enable/isolation.log 900 zero-start $(ECO_REGISTERS)) || status=1; \
	$(call expect_failure,$(ECO_ISOLATION)/open_clamp_request,$(ECO_ISOLATION)/open_clamp_request/isolation.log,^FAIL cycle [0-9]+: X on outputs: .*res_tvalid 000x0000,\
		$(SIMULATE) $(ECO_LISTS)/open_clamp_request.f isolation_tb $(ECO_ISOLATION)/open_clamp_request/isolation.log 900 zero-start $(ECO_REGISTERS)) || status=1; \
	tclsh tests/isolation/netlist.tcl $(ECO_NETLISTS)/niamey.v $(ECO_NETLISTS)/niamey_chan.v $(ECO_ISOLATION_NETLIST) && \
	$(SIMULATE) $(ECO_LISTS)/isolation_netlist.f isolation_tb $(ECO_ISOLATION_NETLIST)/isolation.log 1800 zero-start $(ECO_REGISTERS) || status=1; \
	$(call expect_failure,$(ECO_ISOLATION_NETLIST)/open_clamp,$(ECO_ISOLATION_NETLIST)/open_clamp/isolation.log,^FAIL cycle [0-9]+: X on outputs: .*res_tvalid 0000x000,\
		$(SIMULATE) $(ECO_LISTS)/open_clamp_netlist.f isolation_tb $(ECO_ISOLATION_NETLIST)/open_clamp/isolation.log 1800 zero-start $(ECO_REGISTERS)) || status=1; \
	exit $$status

# the patched RTL from the unknown state, with TURNAROUND read after the reset
ECO_XPROP := $(ECO_CHECKS)/xprop

eco-check-xprop: $(ECO)/src.done
	status=0; \
	$(SIMULATE) $(ECO_LISTS)/xprop.f xprop_tb $(ECO_XPROP)/xprop.log 900 +zero_address=$(ECO_TURNAROUND) || status=1; \
	$(call expect_failure,$(ECO_XPROP)/bvalid_reset,$(ECO_XPROP)/bvalid_reset/xprop.log,^FAIL cycle [0-9]+: X on AXI4-Lite outputs: .*bvalid x,\
		$(SIMULATE) $(ECO_LISTS)/bvalid_reset.f xprop_tb $(ECO_XPROP)/bvalid_reset/xprop.log 900 +zero_address=$(ECO_TURNAROUND)) || status=1; \
	$(call expect_failure,$(ECO_XPROP)/largest_reset,$(ECO_XPROP)/largest_reset/xprop.log,^FAIL cycle [0-9]+: register $(ECO_TURNAROUND) reads xxxx0000 after reset,\
		$(SIMULATE) $(ECO_LISTS)/largest_reset.f xprop_tb $(ECO_XPROP)/largest_reset/xprop.log 900 +zero_address=$(ECO_TURNAROUND)) || status=1; \
	exit $$status

# the released partition's counts first, which the whole block's share reads
ECO_CELLS_ENV = CELLS_OUT=$(ECO_CHECKS)/cells

eco-check-cells: $(ECO_CHECKS)/cells/asap7_cells.v
	status=0; \
	timeout 600 env $(ECO_CELLS_ENV) FLOW_LEVEL=niamey_chan $(LAYOUT) flow/check/check_cells.tcl || status=1; \
	timeout 600 env $(ECO_CELLS_ENV) FLOW_LEVEL=niamey FLOW_CHECK_DEF=$(ECO_FLOW)/final.def \
		$(LAYOUT) flow/check/check_cells.tcl || status=1; \
	$(call expect_failure,$(ECO_CHECKS)/cells/slvt_limit,$(ECO_CHECKS)/cells/slvt_limit/output.log,^FAIL niamey: .* above 1.0%,\
		timeout 600 env $(ECO_CELLS_ENV) FLOW_LEVEL=niamey FLOW_CHECK_DEF=$(ECO_FLOW)/final.def CELLS_SLVT_LIMIT=1 \
		$(LAYOUT) flow/check/check_cells.tcl) || status=1; \
	exit $$status

# flat timing and the clock tree on the ECO's netlist and extraction, under its own
# hand-off constraints
ECO_FLAT := $(ECO_CHECKS)/flat
ECO_FLAT_ENV = FLAT_OUT=$(ECO_FLAT) FLAT_TOP_NETLIST=$(ECO_FLOW)/final.v FLAT_TOP_SPEF=$(ECO_FLOW)/final_CORNER.spef \
	FLAT_ESTIMATE=0 FLAT_CONSTRAINTS=$(ECO_FLOW)/handoff/niamey_MODE_CORNER.sdc

eco-check-flat: $(ECO_FLOW)/handoff_sdc.done
	mkdir -p $(ECO_FLAT)
	status=0; \
	for corner in SS FF; do for mode in $(MODES); do \
		timeout 1800 env $(ECO_FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			$(LAYOUT) -log $(ECO_FLAT)/flat_$${mode}_$$corner.log flow/check/flat_timing.tcl || status=1; \
	done; done; \
	$(call expect_failure,$(ECO_FLAT)/slack_floor,$(ECO_FLAT)/slack_floor/output.log,^flat timing scan_shift SS setup: .* FAIL,\
		timeout 1800 env $(ECO_FLAT_ENV) FLAT_OUT=$(ECO_FLAT)/slack_floor FLAT_CORNER=SS FLAT_MODE=scan_shift FLAT_SLACK_FLOOR=10000 \
			$(LAYOUT) flow/check/flat_timing.tcl) || status=1; \
	exit $$status

# The partition alone is the released one, so only the flat block is measured, and the bad
# input is the flat block too.
eco-check-clock-tree:
	mkdir -p $(ECO_FLAT)
	status=0; \
	for corner in SS FF; do \
		timeout 1800 env $(ECO_FLAT_ENV) FLAT_LEVEL=niamey FLAT_CORNER=$$corner \
			$(LAYOUT) -log $(ECO_FLAT)/clock_tree_niamey_$$corner.log flow/check/clock_tree.tcl || status=1; \
	done; \
	$(call expect_failure,$(ECO_FLAT)/insertion_limit,$(ECO_FLAT)/insertion_limit/output.log,^insertion [0-9.]+ ps over 100.0 ps,\
		timeout 1800 env $(ECO_FLAT_ENV) FLAT_OUT=$(ECO_FLAT)/insertion_limit FLAT_LEVEL=niamey FLAT_CORNER=SS \
			CLOCK_INSERTION_LIMIT=100 $(LAYOUT) flow/check/clock_tree.tcl) || status=1; \
	exit $$status

# The floorplan and scan targets on the routed DEF, since the ECO has no placed one. The bad
# input places one of the ECO's inverters in the keep-out of partition 0.
ECO_FLOORPLAN := $(ECO_CHECKS)/floorplan

eco-check-floorplan:
	mkdir -p $(ECO_FLOORPLAN)
	status=0; \
	FLOW_LEVEL=niamey FLOW_CHECK_DEF=$(ECO_FLOW)/final.def openroad -no_splash -exit flow/check/check_floorplan.tcl || status=1; \
	tclsh tests/floorplan/move_cell.tcl tests/cases/floorplan/cell_in_keepout.tsv $(ECO_FLOW)/final.def \
		$(ECO_FLOORPLAN)/cell_in_keepout/final.def && \
	$(call expect_failure,$(ECO_FLOORPLAN)/cell_in_keepout,$(ECO_FLOORPLAN)/cell_in_keepout/output.log,^FAIL u_turnaround/eco_rst_n inside the keep-out of u_chan0,\
		FLOW_LEVEL=niamey FLOW_CHECK_DEF=$(ECO_FLOORPLAN)/cell_in_keepout/final.def \
			openroad -no_splash -exit flow/check/check_floorplan.tcl) || status=1; \
	rm -f $(ECO_FLOORPLAN)/cell_in_keepout/final.def; \
	exit $$status

# the ECO'd top's views against its layout, as check-views holds the released top's
ECO_VIEWS := $(ECO_CHECKS)/views
ECO_VIEW_ENV = VIEW_OUT=$(ECO_VIEWS) VIEW_NETLIST=$(ECO_FLOW)/final.v FLAT_TOP_NETLIST=$(ECO_FLOW)/final.v \
	FLAT_TOP_SPEF=$(ECO_FLOW)/final_CORNER.spef
ECO_VIEW_PINS = $(PYTHON_EXE) flow/check/view_pins.py $(1) $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v \
	$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt niamey

eco-check-views: $(ECO_FLOW)/views.done
	mkdir -p $(ECO_VIEWS)
	status=0; \
	for corner in $(CORNERS); do \
		timeout 1800 env $(ECO_VIEW_ENV) VIEW_SIDE=flat VIEW_CORNER=$$corner \
			$(LAYOUT) -log $(ECO_VIEWS)/flat_$$corner.log flow/check/view_timing.tcl || status=1; \
		timeout 600 env $(ECO_VIEW_ENV) VIEW_SIDE=view VIEW_CORNER=$$corner VIEW_LIBERTY=$(ECO_FLOW)/views/niamey_$$corner.lib \
			$(LAYOUT) -log $(ECO_VIEWS)/view_$$corner.log flow/check/view_timing.tcl || status=1; \
	done; \
	$(call ECO_VIEW_PINS,$(ECO_FLOW)/views/niamey.lef) || status=1; \
	tclsh tests/views/change_arc.tcl tests/cases/views/changed_arc.tsv $(ECO_FLOW)/views/niamey_SS.lib \
		$(ECO_VIEWS)/changed_arc/niamey_SS.lib && \
	$(call expect_failure,$(ECO_VIEWS)/changed_arc,$(ECO_VIEWS)/changed_arc/output.log,^FAIL cell_in0_tlast setup rise at .* over,\
		timeout 600 env $(ECO_VIEW_ENV) VIEW_OUT=$(ECO_VIEWS)/changed_arc VIEW_REFERENCE=$(ECO_VIEWS)/flat_SS.tsv VIEW_SIDE=view \
			VIEW_CORNER=SS VIEW_LIBERTY=$(ECO_VIEWS)/changed_arc/niamey_SS.lib $(LAYOUT) flow/check/view_timing.tcl) || status=1; \
	tclsh tests/views/move_pin.tcl tests/cases/views/moved_pin.tsv $(ECO_FLOW)/views/niamey.lef $(ECO_VIEWS)/moved_pin/niamey.lef && \
	$(call expect_failure,$(ECO_VIEWS)/moved_pin,$(ECO_VIEWS)/moved_pin/output.log,^FAIL M4: pin res_out0_tdata\[16\] is ,\
		$(call ECO_VIEW_PINS,$(ECO_VIEWS)/moved_pin/niamey.lef)) || status=1; \
	exit $$status

# the power intent's names in the patched RTL
eco-check-upf: $(ECO)/src.done
	$(MAKE) --no-print-directory check-upf RTL_DIR=$(ECO_SRC)/rtl UPF_CHECK=$(ECO_CHECKS)/upf
