include tools/tools.mk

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
fingerprint = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: all chan chan-synth chan-floorplan chan-place chan-timing chan-abstract \
	top top-synth top-floorplan top-place top-timing images check check-chan check-top rtl-head clean-flow FORCE

all: chan top images check

chan: chan-synth chan-floorplan chan-place chan-timing chan-abstract
top: top-synth top-floorplan top-place top-timing

# partition

chan-synth: $(CHAN)/synth.v
chan-floorplan: $(CHAN)/floorplan.odb
chan-place: $(CHAN)/place.odb
chan-timing: $(CHAN)/place_timing_func.txt
chan-abstract: $(CHAN)/abstract.done

$(CHAN)/synth.sum: FORCE
	@$(call fingerprint,$@,$(LIB_RTL) $(CHAN_RTL) tools/synth.tcl flow/sdc/niamey_chan_func.sdc)
$(CHAN)/synth.v: $(CHAN)/synth.sum
	$(SYNTHESIZE) niamey_chan $(CHAN) > $(CHAN)/synth.log 2>&1

$(CHAN)/floorplan.sum: FORCE $(CHAN)/synth.v
	@$(call fingerprint,$@,$(CHAN)/synth.v $(FLOW_LIB) flow/sdc/niamey_chan_*.sdc \
		flow/niamey_chan/setup.tcl flow/niamey_chan/floorplan.tcl flow/niamey_chan/macros.tcl flow/niamey_chan/pdn.tcl)
$(CHAN)/floorplan.odb: $(CHAN)/floorplan.sum
	$(LAYOUT) -log $(CHAN)/floorplan.log flow/niamey_chan/floorplan.tcl

$(CHAN)/place.sum: FORCE $(CHAN)/floorplan.odb
	@$(call fingerprint,$@,$(CHAN)/floorplan.odb flow/niamey_chan/place.tcl)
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
top-place: $(TOP)/place.odb
top-timing: $(TOP)/place_timing_func.txt

$(TOP)/synth.sum: FORCE $(CHAN)/abstract.done
	@$(call fingerprint,$@,$(LIB_RTL) $(CHAN_RTL) $(TOP_RTL) tools/synth.tcl flow/sdc/niamey_func.sdc \
		$(CHAN)/niamey_chan_SS.lib $(CHAN)/niamey_chan.lef)
$(TOP)/synth.v: $(TOP)/synth.sum
	$(SYNTHESIZE) niamey $(TOP) > $(TOP)/synth.log 2>&1

$(TOP)/floorplan.sum: FORCE $(TOP)/synth.v
	@$(call fingerprint,$@,$(TOP)/synth.v $(FLOW_LIB) flow/sdc/niamey_*.sdc $(CHAN)/niamey_chan.lef \
		$(CHAN)/outline.txt flow/niamey/setup.tcl flow/niamey/floorplan.tcl flow/niamey/pdn.tcl)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(LAYOUT) -log $(TOP)/floorplan.log flow/niamey/floorplan.tcl

$(TOP)/place.sum: FORCE $(TOP)/floorplan.odb
	@$(call fingerprint,$@,$(TOP)/floorplan.odb flow/niamey/place.tcl $(CHAN)/niamey_chan_SS.lib)
$(TOP)/place.odb: $(TOP)/place.sum
	$(LAYOUT) -log $(TOP)/place.log flow/niamey/place.tcl

$(TOP)/timing.sum: FORCE $(TOP)/place.odb
	@$(call fingerprint,$@,$(TOP)/place.odb flow/lib/timing.tcl flow/sdc/niamey_*.sdc $(CHAN)/niamey_chan_SS.lib)
$(TOP)/place_timing_func.txt: $(TOP)/timing.sum
	FLOW_LEVEL=niamey FLOW_STAGE=place $(LAYOUT) -log $(TOP)/place_timing.log flow/lib/timing.tcl

# pictures of the placed levels, drawn from the DEF by OpenROAD's viewer

images: doc/images/niamey_chan.png doc/images/niamey.png

$(CHAN)/image.sum: FORCE $(CHAN)/place.odb
	@$(call fingerprint,$@,$(CHAN)/place.def flow/lib/image.tcl)
doc/images/niamey_chan.png: $(CHAN)/image.sum
	FLOW_LEVEL=niamey_chan FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/image.tcl
$(TOP)/image.sum: FORCE $(TOP)/place.odb
	@$(call fingerprint,$@,$(TOP)/place.def $(CHAN)/niamey_chan.lef flow/lib/image.tcl)
doc/images/niamey.png: $(TOP)/image.sum
	FLOW_LEVEL=niamey FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/image.tcl

# floorplan and scan targets on the placed levels

check: check-chan check-top
check-chan: $(CHAN)/place.odb
	FLOW_LEVEL=niamey_chan openroad -no_splash -exit flow/check/check_floorplan.tcl
check-top: $(TOP)/place.odb
	FLOW_LEVEL=niamey openroad -no_splash -exit flow/check/check_floorplan.tcl

# the committed RTL of HEAD, for builds beside work in progress
rtl-head:
	rm -rf $(FLOW)/rtl_head && mkdir -p $(FLOW)/rtl_head && git archive HEAD rtl | tar -x -C $(FLOW)/rtl_head --strip-components=1

clean-flow:
	rm -rf $(FLOW)
