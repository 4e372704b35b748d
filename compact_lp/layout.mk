# Release 2.1, im2c_compact_lp: the twice-patched sources synthesized with
# the released script and laid out by the release flow with release 2.0's
# settings and the two of flow/compact_lp.tcl, into a build folder of its own.

COMPACT_LP_VARIANT := flow/compact_lp.tcl
compact_lp_make = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_LP_DIR) FLOW_VARIANT=$(COMPACT_LP_VARIANT) \
	FLOW_COMMON="flow/setup.tcl $(TOOL_FILES) $(COMPACT_VARIANT) $(COMPACT_LP_VARIANT)" FINAL_FROM=route_eco -o synth

compact_lp_synth_key = $(call content_key,$(ECO_RELEASED) $(ECO_PATCHES) $(COMPACT_LP_PATCHES) $(ECO_TOOL_FILES) $(TOOL_FILES))

.PHONY: compact-lp compact-lp-synth compact-lp-place compact-lp-cts compact-lp-route compact-lp-global-route

compact-lp-synth: compact-lp-source
	@$(MAKE) --no-print-directory $(COMPACT_LP_DIR)/synth/key.$(compact_lp_synth_key)

$(COMPACT_LP_DIR)/synth/key.%:
	rm -rf $(COMPACT_LP_DIR)/synth
	mkdir -p $(COMPACT_LP_DIR)/synth
	$(call eco_synthesize,$(COMPACT_LP_SRC),$(COMPACT_LP_DIR)/synth)
	touch $@

compact-lp-place: compact-lp-synth
	$(compact_lp_make) place

compact-lp-cts: compact-lp-synth
	$(compact_lp_make) cts

compact-lp-route: compact-lp-synth
	$(compact_lp_make) route

compact-lp: compact-lp-synth
	$(compact_lp_make) final

# release 2.1's setup endpoints by unit and kind, as endpoint_report takes
# them (ENDPOINT_STAGE, ENDPOINT_SLACK)
.PHONY: compact-lp-endpoint-report
compact-lp-endpoint-report:
	$(compact_lp_make) endpoint_report

# the global routes alone, judged before any detailed route
compact-lp-global-route: compact-lp-cts
	$(compact_lp_make) layout-global-route

# the sign-off of release 2.1, then its own checks; SIGNOFF_FLAGS takes
# --record or --release
.PHONY: compact-lp-signoff
compact-lp-signoff: compact-lp
	$(MAKE) --no-print-directory compact-lp-views
	status=0; signoff run signoff/im2c_compact_lp.toml -D flow=$(COMPACT_LP_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-lp-checks || status=1; \
	exit $$status

# the README's picture: release 2.1's routed layout as flow/picture.tcl draws
# it, in 32 colours to stay small
.PHONY: compact-lp-picture
compact-lp-picture: compact-lp
	convert $(COMPACT_LP_DIR)/final/im2c.png -colors 32 doc/im2c_compact_lp_routed.png

include tools/compact_lp_reports.mk

# Nominal shift arrivals of both trees and of the registers at the ends of
# the paths between them, at FF on the routed layout (STAGE=cts: the placed
# tree); and the SRAM clock pins against the registers for each gate size
# on the placed tree, at SS and FF.
COMPACT_LP_REPORT_STAGE ?= final
COMPACT_LP_GATE_CELLS ?= ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL

.PHONY: compact-lp-shift-balance compact-lp-gate-sizes
compact-lp-shift-balance:
	mkdir -p $(COMPACT_LP_DIR)/reports
	FLOW_DIR=$(COMPACT_LP_DIR) STAGE=$(COMPACT_LP_REPORT_STAGE) CORNER=FF \
		$(call compact_lp_report,scripts/shift_balance.tcl,$(COMPACT_LP_DIR)/reports/shift_balance_$(COMPACT_LP_REPORT_STAGE).log)
	grep '^FIGURE' $(COMPACT_LP_DIR)/reports/shift_balance_$(COMPACT_LP_REPORT_STAGE).log

compact-lp-gate-sizes:
	mkdir -p $(COMPACT_LP_DIR)/reports
	for corner in SS FF; do \
		DEF=$(COMPACT_LP_DIR)/cts/im2c.def CORNER=$$corner CELLS="$(COMPACT_LP_GATE_CELLS)" \
		$(call compact_lp_report,scripts/sram_gate_sizes.tcl,$(COMPACT_LP_DIR)/reports/gate_sizes_$$corner.log) || exit 1; \
		grep '^registers\|^FIGURE' $(COMPACT_LP_DIR)/reports/gate_sizes_$$corner.log; done
