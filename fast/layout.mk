# Release 3.0, im2c_fast: release 2.1's twice-patched sources synthesized at
# the grade's clock and laid out by the release flow with release 2.1's
# settings and those of flow/fast.tcl, into a build folder of its own.

FAST_VARIANT ?= flow/fast.tcl
fast_make = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_DIR) FLOW_VARIANT=$(FAST_VARIANT) \
	FLOW_COMMON="flow/setup.tcl $(TOOL_FILES) $(COMPACT_VARIANT) $(COMPACT_LP_VARIANT) $(sort flow/fast.tcl $(FAST_VARIANT))" \
	FINAL_FROM=route_eco -o synth

# a later release of the grade leaves its testbench patch out of the key
FAST_SYNTH_PATCHES ?= $(FAST_PATCHES)
fast_synth_key = $(call content_key,$(ECO_RELEASED) $(ECO_PATCHES) $(COMPACT_LP_PATCHES) $(FAST_SYNTH_PATCHES) \
	$(ECO_TOOL_FILES) $(TOOL_FILES))

.PHONY: fast fast-synth fast-place fast-cts fast-global-route fast-route fast-final

fast-synth: fast-source
	@$(MAKE) --no-print-directory $(FAST_DIR)/synth/key.$(fast_synth_key)

$(FAST_DIR)/synth/key.%:
	rm -rf $(FAST_DIR)/synth
	mkdir -p $(FAST_DIR)/synth
	$(call eco_synthesize,$(FAST_SRC),$(FAST_DIR)/synth,constraints/im2c_fast_flow.sdc)
	touch $@

fast-place: fast-synth
	$(fast_make) place

fast: fast-final

fast-cts: fast-synth
	$(fast_make) cts

fast-global-route: fast-cts
	$(fast_make) layout-global-route

fast-route: fast-cts
	$(fast_make) route

# the last repair on the routed database, then the GDS and the picture
fast-final: fast-synth
	$(fast_make) final

# the grade's setup endpoints by unit and kind, as endpoint_report takes
# them (ENDPOINT_STAGE, ENDPOINT_SLACK)
.PHONY: fast-endpoint-report
fast-endpoint-report:
	$(fast_make) endpoint_report

# insertion, skew and port registers on the grade's first tree
# (FAST_CLOCK_STAGE=final once it is routed)
FAST_CLOCK_STAGE ?= cts
.PHONY: fast-clock-report
fast-clock-report:
	PRELUDE_SDC=constraints/im2c_fast.sdc $(fast_make) SRAM_CLOCK_GATES=1 CLOCK_STAGE=$(FAST_CLOCK_STAGE) clock_report

# the committed picture of the grade's first placement, as flow/picture.tcl
# draws it, in 32 colours to stay small
.PHONY: fast-picture
fast-picture: fast-place
	convert $(FAST_DIR)/place/im2c.png -colors 32 doc/im2c_fast_placed.png

# How far each clock gate leads its registers on release 2.1's routed tree
# at SS, the measurement behind gate_clock_lead in flow/fast.tcl
.PHONY: fast-gate-lead
fast-gate-lead:
	test -f $(COMPACT_LP_DIR)/final/im2c.spef || { echo "fast-gate-lead: release 2.1 is not routed in $(COMPACT_LP_DIR)"; exit 1; }
	mkdir -p $(FAST_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS STAGE_DIR=$(COMPACT_LP_DIR)/final REPORT_DIR=$(FAST_DIR)/reports \
		openroad -exit -no_splash scripts/gate_lead.tcl > $(FAST_DIR)/reports/gate_lead_SS.log 2>&1 \
		|| { tail -n 5 $(FAST_DIR)/reports/gate_lead_SS.log; exit 1; }
	grep '^FIGURE' $(FAST_DIR)/reports/gate_lead_SS.log

# nominal shift arrivals of both trees at FF on the grade's routed layout,
# beside release 2.1's (make compact-lp-shift-balance)
.PHONY: fast-shift-balance
fast-shift-balance:
	mkdir -p $(FAST_DIR)/reports
	FLOW_DIR=$(FAST_DIR) STAGE=final CORNER=FF \
		$(call compact_lp_report,scripts/shift_balance.tcl,$(FAST_DIR)/reports/shift_balance_final.log)
	grep '^FIGURE' $(FAST_DIR)/reports/shift_balance_final.log

# the README's picture of the grade: the routed layout by unit, as
# flow/unit_picture.py draws it; RUN_NAME names the run that made the DEF
FAST_PICTURE ?= doc/im2c_fast_routed.png

.PHONY: fast-unit-picture
fast-unit-picture:
	test -f $(FAST_DIR)/final/im2c.def || { echo "fast-unit-picture: the grade is not routed in $(FAST_DIR)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/unit_picture.py -rd def=$(FAST_DIR)/final/im2c.def \
		-rd png=$(FAST_PICTURE) -rd run=$(RUN_NAME)
