# The partition from its placed database to GDS and the top's views. Each stage runs
# again only when its inputs' content changed, as the stages before it do.

chan-clock: $(CHAN)/clock.odb
chan-route: $(CHAN)/route.odb
chan-finish: $(CHAN)/final.gds
chan-views: $(CHAN)/views.done

$(CHAN)/clock.sum: FORCE $(CHAN)/place.odb
	@$(call fingerprint,$@,$(CHAN)/place.odb $(FLOW_LIB) flow/sdc/niamey_chan_flow.sdc flow/sdc/niamey_chan_func.sdc \
		flow/niamey_chan/setup.tcl flow/niamey_chan/clock.tcl)
$(CHAN)/clock.odb: $(CHAN)/clock.sum
	$(LAYOUT) -log $(CHAN)/clock.log flow/niamey_chan/clock.tcl

$(CHAN)/route.sum: FORCE $(CHAN)/clock.odb
	@$(call fingerprint,$@,$(CHAN)/clock.odb $(FLOW_LIB) flow/sdc/niamey_chan_flow.sdc flow/sdc/niamey_chan_func.sdc \
		flow/niamey_chan/setup.tcl flow/niamey_chan/route.tcl)
$(CHAN)/route.odb: $(CHAN)/route.sum
	$(LAYOUT) -log $(CHAN)/route.log flow/niamey_chan/route.tcl

# the GDS's pins are copied to the drawn datatype, which the DRC deck and the top's wires read
$(CHAN)/final.sum: FORCE $(CHAN)/route.odb
	@$(call fingerprint,$@,$(CHAN)/route.odb $(FLOW_LIB) flow/lib/gds_pins.py flow/niamey_chan/setup.tcl \
		flow/niamey_chan/finish.tcl)
$(CHAN)/final.gds: $(CHAN)/final.sum
	$(LAYOUT) -log $(CHAN)/finish.log flow/niamey_chan/finish.tcl
	$(PYTHON_EXE) flow/lib/gds_pins.py $(CHAN)/final_unpinned.gds $@ niamey_chan

# one corner a session, so each view keeps its own clock-to-output
$(CHAN)/views.sum: FORCE $(CHAN)/final.gds
	@$(call fingerprint,$@,$(CHAN)/final.odb $(CHAN)/final_SS.spef flow/niamey_chan/views.tcl flow/sdc/niamey_chan_*.sdc)
$(CHAN)/views.done: $(CHAN)/views.sum
	for corner in SS TT FF; do \
		FLOW_CORNER=$$corner $(LAYOUT) -log $(CHAN)/views_$$corner.log flow/niamey_chan/views.tcl || exit 1; \
	done
	touch $@

# The top from its placed database to GDS, on the routed partition's views.

top-clock: $(TOP)/clock.odb
top-route: $(TOP)/route.odb
top-finish: $(TOP)/final.gds

$(TOP)/clock.sum: FORCE $(TOP)/place.odb
	@$(call fingerprint,$@,$(TOP)/place.odb $(FLOW_LIB) flow/sdc/niamey_flow.sdc flow/sdc/niamey_func.sdc \
		flow/niamey/setup.tcl flow/niamey/clock.tcl $(CHAN)/views/niamey_chan_SS.lib $(CHAN)/views/niamey_chan_FF.lib)
$(TOP)/clock.odb: $(TOP)/clock.sum
	$(LAYOUT) -log $(TOP)/clock.log flow/niamey/clock.tcl

$(TOP)/route.sum: FORCE $(TOP)/clock.odb
	@$(call fingerprint,$@,$(TOP)/clock.odb $(FLOW_LIB) flow/sdc/niamey_flow.sdc flow/sdc/niamey_func.sdc \
		flow/niamey/setup.tcl flow/niamey/route.tcl)
$(TOP)/route.odb: $(TOP)/route.sum
	$(LAYOUT) -log $(TOP)/route.log flow/niamey/route.tcl

# The ECO stages time on the sign-off extractor's parasitics of the stage before them
# (flow/niamey/extract.tcl), which the router's own extraction does not match on the
# clock trunk's wide wires.
EXTRACT = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
.PRECIOUS: $(TOP)/%_rcx.spef
$(TOP)/%_rcx.spef: $(TOP)/%.odb flow/niamey/extract.tcl
	FLOW_STAGE=$* $(EXTRACT) flow/niamey/extract.tcl > $(TOP)/$*_rcx.log 2>&1 || (tail -20 $(TOP)/$*_rcx.log; exit 1)

# the flat block's clock skew mended on the routed database: threshold twins of the late
# gates and the early strips' delay buffers
top-skew: $(TOP)/skew.odb
$(TOP)/skew.sum: FORCE $(TOP)/route.odb
	@$(call fingerprint,$@,$(TOP)/route.odb $(FLOW_LIB) flow/sdc/niamey_func.sdc flow/niamey/setup.tcl flow/niamey/skew.tcl)
$(TOP)/skew.odb: $(TOP)/skew.sum
	$(LAYOUT) -log $(TOP)/skew.log flow/niamey/skew.tcl

# the last setup misses mended: threshold swaps, port buffers, then sizing
top-eco: $(TOP)/eco.odb
$(TOP)/eco.sum: FORCE $(TOP)/skew.odb $(TOP)/skew_rcx.spef
	@$(call fingerprint,$@,$(TOP)/skew.odb $(TOP)/skew_rcx.spef $(FLOW_LIB) flow/sdc/niamey_func.sdc \
		flow/niamey/setup.tcl flow/niamey/eco.tcl)
$(TOP)/eco.odb: $(TOP)/eco.sum
	$(LAYOUT) -log $(TOP)/eco.log flow/niamey/eco.tcl

# hold at the fast corner, one sign-off mode a session: func, then scan_shift
top-eco-hold: $(TOP)/eco_shift.odb
$(TOP)/eco_hold.sum: FORCE $(TOP)/eco.odb $(TOP)/eco_rcx.spef
	@$(call fingerprint,$@,$(TOP)/eco.odb $(TOP)/eco_rcx.spef $(FLOW_LIB) flow/sdc/niamey_func.sdc \
		flow/niamey/setup.tcl flow/niamey/eco_hold.tcl)
$(TOP)/eco_hold.odb: $(TOP)/eco_hold.sum
	FLOW_MODE=func $(LAYOUT) -log $(TOP)/eco_hold.log flow/niamey/eco_hold.tcl
$(TOP)/eco_shift.sum: FORCE $(TOP)/eco_hold.odb $(TOP)/eco_hold_rcx.spef
	@$(call fingerprint,$@,$(TOP)/eco_hold.odb $(TOP)/eco_hold_rcx.spef $(FLOW_LIB) flow/sdc/niamey_scan_shift.sdc \
		flow/niamey/setup.tcl flow/niamey/eco_hold.tcl)
$(TOP)/eco_shift.odb: $(TOP)/eco_shift.sum
	FLOW_MODE=scan_shift $(LAYOUT) -log $(TOP)/eco_shift.log flow/niamey/eco_hold.tcl

$(TOP)/final.sum: FORCE $(TOP)/eco_shift.odb $(CHAN)/final.gds
	@$(call fingerprint,$@,$(TOP)/eco_shift.odb $(CHAN)/final.gds $(FLOW_LIB) flow/lib/gds_pins.py \
		flow/niamey/setup.tcl flow/niamey/finish.tcl)
$(TOP)/final.gds: $(TOP)/final.sum
	$(LAYOUT) -log $(TOP)/finish.log flow/niamey/finish.tcl
	$(PYTHON_EXE) flow/lib/gds_pins.py $(TOP)/final_unpinned.gds $@ niamey
