# the top's views, the hand-off of both levels and the sign-off of the whole block

CORNERS := SS TT FF
HANDOFF := build/handoff
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: top-views handoff handoff-chan handoff-top check-upf signoff signoff-clean signoff-chan signoff-top

# top views, one corner a session, so each view keeps its own clock-to-output
top-views: $(TOP)/views.done

$(TOP)/views.sum: FORCE $(TOP)/final.gds $(CHAN)/views.done
	@$(call fingerprint,$@,$(TOP)/final.odb $(TOP)/final_SS.spef $(FLOW_LIB) flow/niamey/setup.tcl \
		flow/niamey/views.tcl flow/sdc/niamey_view.sdc flow/sdc/niamey_func.sdc \
		$(foreach corner,$(CORNERS),$(CHAN)/views/niamey_chan_$(corner).lib))
$(TOP)/views.done: $(TOP)/views.sum
	for corner in $(CORNERS); do \
		FLOW_CORNER=$$corner $(LAYOUT) -log $(TOP)/views_$$corner.log flow/niamey/views.tcl || exit 1; \
	done
	touch $@

# power intent: every instance, port and signal that the block's UPF names is in the RTL,
# and the check finds each wrong name in its own case
UPF_CHECK := $(FLOW)/upf
check-upf:
	tclsh tests/upf/names.tcl flow/upf/niamey.upf niamey $(RTL_DIR)
	@mkdir -p $(UPF_CHECK); \
	if tclsh tests/upf/names.tcl tests/cases/upf/wrong_names.upf niamey $(RTL_DIR) > $(UPF_CHECK)/wrong_names.log 2>&1; then \
		echo "the UPF name check passed tests/cases/upf/wrong_names.upf"; exit 1; \
	fi; \
	cat $(UPF_CHECK)/wrong_names.log; \
	grep -q '^upf names: 11 named, 4 missing' $(UPF_CHECK)/wrong_names.log

# Constraints that stand alone, one file a mode and corner, with the port budgets counted
# from the clock latency that the routed database measures at the level's own registers.
handoff_constraints = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/$(1)/handoff/$(1)_$(mode)_$(corner).sdc))

handoff_sdc_run = for mode in $(MODES); do for corner in $(CORNERS); do \
		HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner openroad -threads $(FLOW_THREADS) -no_splash -exit \
			-log $(FLOW)/$(1)/handoff/$(1)_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	done; done; touch $(FLOW)/$(1)/handoff_sdc.done

$(CHAN)/handoff_sdc.sum: FORCE $(CHAN)/final.gds
	@$(call fingerprint,$@,$(CHAN)/final.v $(foreach corner,$(CORNERS),$(CHAN)/final_$(corner).spef) \
		flow/handoff_sdc.tcl flow/niamey_chan/setup.tcl $(FLOW_LIB) $(foreach mode,$(MODES),flow/sdc/niamey_chan_$(mode).sdc))
$(CHAN)/handoff_sdc.done: $(CHAN)/handoff_sdc.sum
	mkdir -p $(CHAN)/handoff
	$(call handoff_sdc_run,niamey_chan)

$(TOP)/handoff_sdc.sum: FORCE $(TOP)/final.gds $(CHAN)/views.done
	@$(call fingerprint,$@,$(TOP)/final.v $(foreach corner,$(CORNERS),$(TOP)/final_$(corner).spef) \
		$(foreach corner,$(CORNERS),$(CHAN)/views/niamey_chan_$(corner).lib) $(CHAN)/views/niamey_chan.lef \
		flow/handoff_sdc.tcl flow/niamey/setup.tcl $(FLOW_LIB) $(foreach mode,$(MODES),flow/sdc/niamey_$(mode).sdc))
$(TOP)/handoff_sdc.done: $(TOP)/handoff_sdc.sum
	mkdir -p $(TOP)/handoff
	$(call handoff_sdc_run,niamey)

# the flat check reads the top's constraints as handed off, once the top is routed
ifneq ($(FLAT_STAGE),place)
check-flat: $(TOP)/handoff_sdc.done
endif

# hand-off: what the flow built for a level, the constraints written from it and the power
# intent it was built to, copied under the level's name.
handoff: handoff-chan handoff-top
handoff-chan: $(HANDOFF)/niamey_chan/SHA256SUMS
handoff-top: $(HANDOFF)/niamey/SHA256SUMS

handoff_sources = $(FLOW)/$(1)/final.gds $(FLOW)/$(1)/views/$(1).lef \
	$(foreach corner,$(CORNERS),$(FLOW)/$(1)/views/$(1)_$(corner).lib) $(FLOW)/$(1)/final.v \
	$(foreach corner,$(CORNERS),$(FLOW)/$(1)/final_$(corner).spef) \
	$(call handoff_constraints,$(1)) flow/upf/$(1).upf

# A level's folder is filled beside its place and moved in only when complete.
handoff_copy = rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).partial && mkdir -p $(HANDOFF)/$(1).partial && \
	for source in $(call handoff_sources,$(1)); do \
		test -f $$source || { echo "hand-off of $(1): $$source was not built"; rm -rf $(HANDOFF)/$(1).partial; exit 1; }; \
		name=$$(basename $$source); \
		case $$name in final.*) name=$(1).$${name\#final.};; final_*) name=$(1)_$${name\#final_};; esac; \
		cp $$source $(HANDOFF)/$(1).partial/$$name || exit 1; \
	done && \
	(cd $(HANDOFF)/$(1).partial && sha256sum * > ../$(1).sums && mv ../$(1).sums SHA256SUMS) && \
	mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)

$(FLOW)/handoff_niamey_chan.sum: FORCE $(CHAN)/views.done $(CHAN)/handoff_sdc.done
	@$(call fingerprint,$@,$(call handoff_sources,niamey_chan))
$(HANDOFF)/niamey_chan/SHA256SUMS: $(FLOW)/handoff_niamey_chan.sum
	$(call handoff_copy,niamey_chan)

$(FLOW)/handoff_niamey.sum: FORCE $(TOP)/views.done $(TOP)/handoff_sdc.done
	@$(call fingerprint,$@,$(call handoff_sources,niamey) tests/upf/names.tcl $(TOP_RTL) $(CHAN_RTL))
$(HANDOFF)/niamey/SHA256SUMS: $(FLOW)/handoff_niamey.sum
	tclsh tests/upf/names.tcl flow/upf/niamey.upf niamey $(RTL_DIR)
	$(call handoff_copy,niamey)

# The top's hand-off views against the routed block: each corner's Liberty against flat
# timing of the same netlist and extraction, and the LEF's pins against the GDS and the
# netlist. The bad inputs are copies with one setup table moved and one pin moved.
VIEWS := $(CHECKS)/views
VIEW_ENV = VIEW_OUT=$(VIEWS) VIEW_NETLIST=$(HANDOFF)/niamey/niamey.v FLAT_TOP_NETLIST=$(HANDOFF)/niamey/niamey.v \
	FLAT_TOP_SPEF=$(HANDOFF)/niamey/niamey_CORNER.spef
VIEW_PINS = $(PYTHON_EXE) flow/check/view_pins.py $(1) $(HANDOFF)/niamey/niamey.gds $(HANDOFF)/niamey/niamey.v \
	$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt niamey
.PHONY: check-views

check-views: $(HANDOFF)/niamey/SHA256SUMS $(CHAN)/final.gds
	mkdir -p $(VIEWS)
	status=0; \
	for corner in $(CORNERS); do \
		timeout 1800 env $(VIEW_ENV) VIEW_SIDE=flat VIEW_CORNER=$$corner \
			$(LAYOUT) -log $(VIEWS)/flat_$$corner.log flow/check/view_timing.tcl || status=1; \
		timeout 600 env $(VIEW_ENV) VIEW_SIDE=view VIEW_CORNER=$$corner VIEW_LIBERTY=$(HANDOFF)/niamey/niamey_$$corner.lib \
			$(LAYOUT) -log $(VIEWS)/view_$$corner.log flow/check/view_timing.tcl || status=1; \
	done; \
	$(call VIEW_PINS,$(HANDOFF)/niamey/niamey.lef) || status=1; \
	tclsh tests/views/change_arc.tcl tests/cases/views/changed_arc.tsv $(HANDOFF)/niamey/niamey_SS.lib \
		$(VIEWS)/changed_arc/niamey_SS.lib && \
	$(call expect_failure,$(VIEWS)/changed_arc,$(VIEWS)/changed_arc/output.log,^FAIL cell_in0_tlast setup rise at .* over,\
		timeout 600 env $(VIEW_ENV) VIEW_OUT=$(VIEWS)/changed_arc VIEW_REFERENCE=$(VIEWS)/flat_SS.tsv VIEW_SIDE=view \
			VIEW_CORNER=SS VIEW_LIBERTY=$(VIEWS)/changed_arc/niamey_SS.lib $(LAYOUT) flow/check/view_timing.tcl) || status=1; \
	tclsh tests/views/move_pin.tcl tests/cases/views/moved_pin.tsv $(HANDOFF)/niamey/niamey.lef $(VIEWS)/moved_pin/niamey.lef && \
	$(call expect_failure,$(VIEWS)/moved_pin,$(VIEWS)/moved_pin/output.log,^FAIL M4: pin res_out0_tdata\[16\] is ,\
		$(call VIEW_PINS,$(VIEWS)/moved_pin/niamey.lef)) || status=1; \
	exit $$status

# Sign-off from a clean build: every step runs, also after a failure, each into its own
# log, and the target fails when any step failed. Steps joined by + run side by side:
# the partition's sign-off beside the top's flow, the own checks beside the top's sign-off.
SIGNOFF_STEPS := signoff-clean chan-views signoff-chan+top-views handoff \
	signoff-top+checks+check-flat+check-clock-tree+check-upf+check-views

signoff:
	@mkdir -p $(SIGNOFF_OUT)/steps && rm -f $(SIGNOFF_OUT)/steps/*; \
	begin=$$(date +%s); \
	for group in $(SIGNOFF_STEPS); do \
		for step in $$(echo $$group | tr + ' '); do \
			( start=$$(date +%s); \
			if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/steps/$$step.log 2>&1; then \
				result=pass; else result=FAIL; fi; \
			printf '%-4s  %-16s %6d s  %s\n' $$result $$step $$(($$(date +%s) - start)) \
				$(SIGNOFF_OUT)/steps/$$step.log > $(SIGNOFF_OUT)/steps/$$step.result ) & \
		done; \
		wait; \
		for step in $$(echo $$group | tr + ' '); do \
			cat $(SIGNOFF_OUT)/steps/$$step.result; \
			if grep -q '^FAIL' $(SIGNOFF_OUT)/steps/$$step.result; then \
				tail -n 15 $(SIGNOFF_OUT)/steps/$$step.log | sed 's/^/      /'; fi; \
		done; \
	done; \
	echo "sign-off took $$(($$(date +%s) - begin)) s"; \
	passed=$$(cat $(SIGNOFF_OUT)/steps/*.result | grep -c '^pass'); \
	failed=$$(cat $(SIGNOFF_OUT)/steps/*.result | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-clean:
	rm -rf $(FLOW)

signoff-chan:
	signoff run signoff/niamey_chan.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/niamey_chan

signoff-top:
	signoff run signoff/niamey.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/niamey

# Drop maps of each rail from the IR results of the last sign-off runs, over the layout that
# they judged. CHAN_RUN and TOP_RUN name the runs for the titles. The colour scale ends at
# each level's share of the drop at the measured peak (0.8% and 1.6% of 0.7 V).
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHAN_DROP_MAPS := $(foreach net,VDD VSS,doc/images/drop_niamey_chan_$(net).png)
TOP_DROP_MAPS := $(foreach net,VDD VDD_SNS VSS,doc/images/drop_niamey_$(net).png)

.PHONY: drop-maps drop-maps-chan drop-maps-top
drop-maps: drop-maps-chan drop-maps-top
drop-maps-chan: $(CHAN_DROP_MAPS)
drop-maps-top: $(TOP_DROP_MAPS)

$(CHAN_DROP_MAPS): doc/images/drop_niamey_chan_%.png: $(SIGNOFF_OUT)/niamey_chan/ir/%.voltage.csv flow/lib/drop_map.py
	@test -n "$(CHAN_RUN)" || { echo "drop maps: CHAN_RUN must name the partition's sign-off run"; exit 1; }
	python3 flow/lib/drop_map.py $< $@ --def $(SIGNOFF_OUT)/niamey_chan/layout/final.def \
		--lef $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
		--volts 0.7 $(if $(filter VSS,$*),--ground) --scale-mv 5.6 --title "niamey_chan $*, $(CHAN_RUN)"

$(TOP_DROP_MAPS): doc/images/drop_niamey_%.png: $(SIGNOFF_OUT)/niamey/ir/%.voltage.csv flow/lib/drop_map.py
	@test -n "$(TOP_RUN)" || { echo "drop maps: TOP_RUN must name the top's sign-off run"; exit 1; }
	python3 flow/lib/drop_map.py $< $@ --def $(SIGNOFF_OUT)/niamey/layout/final.def \
		--lef $(PLATFORM_LEF)/fakeram_256x128.lef $(CHAN)/views/niamey_chan.lef \
		--volts 0.7 $(if $(filter VSS,$*),--ground) --scale-mv 11.2 --title "niamey $*, $(TOP_RUN)"
