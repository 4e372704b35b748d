FLOW_DIR ?= build/flow
THREADS := 8

include tools/tools.mk

# A stage reruns only when the content of its inputs changes: each stage's key
# is a hash of its input files and the tool versions, and the stage leaves a
# file named after the key once it has finished.
content_key = $(shell (cat $(1); echo "$(SYNTH_VERSION) $(LAYOUT_VERSION)") | sha256sum | cut -c 1-16)

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl $(TOOL_FILES)

synth_key = $(call content_key,$(RTL) $(SDC) $(TOOL_FILES))
floorplan_key = $(call content_key,$(FLOW_DIR)/synth/im2c.v $(SDC) $(FLOW_COMMON) \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl \
	flow/clock_cells.tcl)
place_key = $(call content_key,$(FLOW_DIR)/floorplan/im2c.odb $(SDC) $(FLOW_COMMON) \
	flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl flow/picture.tcl)

.PHONY: all synth floorplan place cts route final clean-flow

all: place

synth:
	@$(MAKE) --no-print-directory $(FLOW_DIR)/synth/key.$(synth_key)

floorplan: synth
	@$(MAKE) --no-print-directory $(FLOW_DIR)/floorplan/key.$(floorplan_key)

place: floorplan
	@$(MAKE) --no-print-directory $(FLOW_DIR)/place/key.$(place_key)

$(FLOW_DIR)/synth/key.%:
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth
	$(call synthesize,$(FLOW_DIR)/synth)
	touch $@

$(FLOW_DIR)/floorplan/key.%:
	rm -rf $(FLOW_DIR)/floorplan
	mkdir -p $(FLOW_DIR)/floorplan
	$(call layout,floorplan,$(FLOW_DIR)/floorplan)
	touch $@

$(FLOW_DIR)/place/key.%:
	rm -rf $(FLOW_DIR)/place
	mkdir -p $(FLOW_DIR)/place
	$(call layout,place,$(FLOW_DIR)/place)
	$(call layout,timing_report,$(FLOW_DIR)/place,func_A)
	STAGE_DIR=$(FLOW_DIR)/place PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1
	touch $@

cts route final:
	@echo "the $@ stage is not written yet" >&2
	@false

clean-flow:
	rm -rf $(FLOW_DIR)
