# The turnaround register of release 1.1, as an ECO on release 1.0's routed top. The patches
# apply to a copy of rtl/ and tb/; the released RTL, bench and flow scripts are not edited.

ECO := build/eco/turnaround
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/turnaround/rtl.patch $(wildcard eco/turnaround/bench.patch)

.PHONY: eco-source eco-synth

eco-source: $(ECO)/src.done
eco-synth: $(ECO)/synth/synth.v $(ECO)/monitor/synth.v

$(ECO)/src.sum: FORCE
	@$(call fingerprint,$@,$(sort $(wildcard rtl/*/*.sv rtl/lib/sim/*.v tb/*.sv tb/*.svh)) $(ECO_PATCHES))
$(ECO)/src.done: $(ECO)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

# the patched top as synthesis makes it from scratch, which equivalence compares the ECO with
$(ECO)/synth.sum: FORCE $(ECO)/src.done $(CHAN)/abstract.done
	@$(call fingerprint,$@,$(sort $(wildcard $(ECO_SRC)/rtl/*/*.sv)) tools/synth.tcl flow/sdc/niamey_func.sdc \
		$(CHAN)/niamey_chan_SS.lib $(CHAN)/niamey_chan.lef)
$(ECO)/synth/synth.v: $(ECO)/synth.sum
	RTL_DIR=$(ECO_SRC)/rtl $(SYNTHESIZE) niamey $(ECO)/synth > $(ECO)/synth.log 2>&1 || { tail -n 20 $(ECO)/synth.log; exit 1; }

# the new unit alone, whose cells the ECO adds
$(ECO)/monitor.sum: FORCE $(ECO)/src.done
	@$(call fingerprint,$@,$(ECO_SRC)/rtl/top/niamey_turnaround.sv tools/eco_synth.tcl eco/turnaround/monitor.sdc)
$(ECO)/monitor/synth.v: $(ECO)/monitor.sum
	$(ECO_SYNTHESIZE) niamey_turnaround $(ECO_SRC)/rtl $(ECO)/monitor eco/turnaround/monitor.sdc \
		> $(ECO)/monitor.log 2>&1 || { tail -n 20 $(ECO)/monitor.log; exit 1; }

# The ECO on the released top's routed database: the new cells and the released nets they
# join, routed, then hold in each mode at FF, then the views that sign-off reads.
ECO_FLOW := $(ECO)/flow
ECO_SCRIPTS := eco/turnaround/edits.tcl $(FLOW_LIB) flow/niamey/setup.tcl
.PHONY: eco-layout
eco-layout: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/route.sum: FORCE $(TOP)/final.gds $(ECO)/synth/synth.v $(ECO)/monitor/synth.v
	@$(call fingerprint,$@,$(TOP)/final.odb $(TOP)/scan_chains.tsv $(ECO)/monitor/synth.v \
		$(ECO)/monitor/synth_registers.tsv $(ECO)/synth/synth_registers.tsv flow/sdc/niamey_flow.sdc \
		eco/turnaround/layout.tcl eco/turnaround/regfile.tcl $(ECO_SCRIPTS))
$(ECO_FLOW)/route.odb: $(ECO_FLOW)/route.sum
	$(LAYOUT) -log $(ECO_FLOW)/layout.log eco/turnaround/layout.tcl

$(ECO_FLOW)/hold.sum: FORCE $(ECO_FLOW)/route.odb
	@$(call fingerprint,$@,$(ECO_FLOW)/route.odb eco/turnaround/hold.tcl $(ECO_SCRIPTS) \
		flow/sdc/niamey_func.sdc flow/sdc/niamey_scan_shift.sdc)
$(ECO_FLOW)/hold_scan_shift.odb: $(ECO_FLOW)/hold.sum
	FLOW_MODE=func $(LAYOUT) -log $(ECO_FLOW)/hold_func.log eco/turnaround/hold.tcl
	FLOW_MODE=scan_shift $(LAYOUT) -log $(ECO_FLOW)/hold_scan_shift.log eco/turnaround/hold.tcl

$(ECO_FLOW)/final.sum: FORCE $(ECO_FLOW)/hold_scan_shift.odb $(CHAN)/final.gds
	@$(call fingerprint,$@,$(ECO_FLOW)/hold_scan_shift.odb $(CHAN)/final.gds eco/turnaround/finish.tcl \
		flow/lib/gds_pins.py $(FLOW_LIB) flow/niamey/setup.tcl flow/sdc/niamey_flow.sdc)
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.sum
	$(LAYOUT) -log $(ECO_FLOW)/finish.log eco/turnaround/finish.tcl
	$(PYTHON_EXE) flow/lib/gds_pins.py $(ECO_FLOW)/final_unpinned.gds $@ niamey

# The ECO'd top's views and hand-off constraints, written as the released top's are, from
# the ECO's routed database as it stands (make eco-layout builds it).
.PHONY: eco-views
eco-views: $(ECO_FLOW)/views.done $(ECO_FLOW)/handoff_sdc.done

$(ECO_FLOW)/views.sum: FORCE
	@$(call fingerprint,$@,$(ECO_FLOW)/final.odb $(foreach corner,$(CORNERS),$(ECO_FLOW)/final_$(corner).spef) \
		eco/turnaround/views.tcl flow/sdc/niamey_view.sdc flow/sdc/niamey_func.sdc $(FLOW_LIB) flow/niamey/setup.tcl \
		$(foreach corner,$(CORNERS),$(CHAN)/views/niamey_chan_$(corner).lib))
$(ECO_FLOW)/views.done: $(ECO_FLOW)/views.sum
	for corner in $(CORNERS); do \
		FLOW_CORNER=$$corner $(LAYOUT) -log $(ECO_FLOW)/views_$$corner.log eco/turnaround/views.tcl || exit 1; \
	done
	touch $@

$(ECO_FLOW)/handoff_sdc.sum: FORCE
	@$(call fingerprint,$@,$(ECO_FLOW)/final.v $(foreach corner,$(CORNERS),$(ECO_FLOW)/final_$(corner).spef) \
		$(foreach corner,$(CORNERS),$(CHAN)/views/niamey_chan_$(corner).lib) $(CHAN)/views/niamey_chan.lef \
		flow/handoff_sdc.tcl flow/niamey/setup.tcl $(FLOW_LIB) $(foreach mode,$(MODES),flow/sdc/niamey_$(mode).sdc))
$(ECO_FLOW)/handoff_sdc.done: $(ECO_FLOW)/handoff_sdc.sum
	mkdir -p $(ECO_FLOW)/handoff
	for mode in $(MODES); do for corner in $(CORNERS); do \
		HANDOFF_LEVEL=niamey HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_NETLIST=$(ECO_FLOW)/final.v \
			HANDOFF_SPEF=$(ECO_FLOW)/final_CORNER.spef HANDOFF_OUT=$(ECO_FLOW)/handoff \
			openroad -threads $(FLOW_THREADS) -no_splash -exit -log $(ECO_FLOW)/handoff/niamey_$${mode}_$$corner.log \
			flow/handoff_sdc.tcl || exit 1; \
	done; done
	touch $@

include eco/turnaround/checks.mk

# Hand-off of release 1.1: the ECO'd top, as the released top's hand-off is made, beside
# the partition's views of release 1.0. The released top's hand-off stays make handoff-top.
ECO_HANDOFF := $(HANDOFF)/niamey_turnaround
eco_handoff_sources = $(ECO_FLOW)/final.gds $(ECO_FLOW)/views/niamey.lef \
	$(foreach corner,$(CORNERS),$(ECO_FLOW)/views/niamey_$(corner).lib) $(ECO_FLOW)/final.v \
	$(foreach corner,$(CORNERS),$(ECO_FLOW)/final_$(corner).spef) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_FLOW)/handoff/niamey_$(mode)_$(corner).sdc)) \
	flow/upf/niamey.upf

.PHONY: handoff-eco signoff-eco
handoff-eco: $(ECO_HANDOFF)/SHA256SUMS
$(ECO)/handoff.sum: FORCE $(ECO_FLOW)/views.done $(ECO_FLOW)/handoff_sdc.done
	@$(call fingerprint,$@,$(eco_handoff_sources) tests/upf/names.tcl $(sort $(wildcard $(ECO_SRC)/rtl/*/*.sv)))
$(ECO_HANDOFF)/SHA256SUMS: $(ECO)/handoff.sum
	tclsh tests/upf/names.tcl flow/upf/niamey.upf niamey $(ECO_SRC)/rtl
	rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF).partial && mkdir -p $(ECO_HANDOFF).partial
	for source in $(eco_handoff_sources); do \
		test -f $$source || { echo "hand-off of the ECO'd top: $$source was not built"; exit 1; }; \
		name=$$(basename $$source); \
		case $$name in final.*) name=niamey.$${name#final.};; final_*) name=niamey_$${name#final_};; esac; \
		cp $$source $(ECO_HANDOFF).partial/$$name || exit 1; \
	done
	cd $(ECO_HANDOFF).partial && sha256sum * > ../niamey_turnaround.sums && mv ../niamey_turnaround.sums SHA256SUMS
	mv $(ECO_HANDOFF).partial $(ECO_HANDOFF)

signoff-eco:
	signoff run signoff/niamey_turnaround.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/niamey_turnaround

# the ECO'd top's picture, for the README
.PHONY: eco-image
eco-image: doc/images/niamey_turnaround.png
$(ECO)/image.sum: FORCE
	@$(call fingerprint,$@,$(ECO_FLOW)/final.def $(CHAN)/views/niamey_chan.lef flow/lib/image.tcl)
doc/images/niamey_turnaround.png: $(ECO)/image.sum
	FLOW_LEVEL=niamey FLOW_DEF=$(ECO_FLOW)/final.def FLOW_IMAGE=$(ECO_FLOW)/final.png FLOW_IMAGE_WIDTH=3600 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/image.tcl
	convert $(ECO_FLOW)/final.png -resize 600x -colors 32 -set comment "generated by make eco-image from the routed top with the turnaround ECO" $@
