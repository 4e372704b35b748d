# Release 2.1's own checks on the grade's routed layout, sources and settings,
# through compact/checks.mk as release 2.1 runs them, with every pin held to
# release 2.0's pin table. Scripts that read a mode's constraints without the
# flow's settings read constraints/im2c_fast.sdc first (PRELUDE_SDC), so that
# every check times clk_a at the grade's period. A run on another copy of the
# layout names it with FAST_CHECK_FLOW=FOLDER.

FAST_CHECK_FLOW ?= $(FAST_DIR)
FAST_VIEWS_DIR ?= $(FAST_CHECK_FLOW)/views
FAST_PRELUDE_SDC ?= constraints/im2c_fast.sdc
FAST_CHECK_JOBS ?= 2
FAST_UNGATED_FLOW ?= $(COMPACT_DIR)
# release 2.1's routed layout, the comparison in the tables
FAST_REFERENCE_FLOW ?= $(COMPACT_LP_DIR)
FAST_REFERENCE_RELEASE ?= 2.1
FAST_SIGNOFF_CONFIG ?= signoff/im2c_fast.toml
FAST_SIGNOFF_DIR ?= build/signoff/$(basename $(notdir $(FAST_SIGNOFF_CONFIG)))
FAST_DESIGN ?= fast/design.json
FAST_RELEASE ?= 3.0

# clk_a's phase in whole ps, as the testbench makes it from the period
FAST_HALF_PS := $(shell python3 -c 'print(int($(FAST_PERIOD_NS) * 1000 + 0.5) // 2)')

# The clock reports read SRAM_CLOCK_GATES and the scripts PRELUDE_SDC from the
# environment, which the make below passes on to them.
fast_check_make = $(MAKE) --no-print-directory COMPACT_CHECK_FLOW=$(FAST_CHECK_FLOW) \
	COMPACT_CHECK_DIR=$(FAST_CHECK_DIR) COMPACT_VIEWS_DIR=$(FAST_VIEWS_DIR) COMPACT_CHECK_JOBS=$(FAST_CHECK_JOBS) \
	COMPACT_SYNTH_STAGES=$(FAST_CHECK_FLOW)/synth/stages COMPACT_CHECK_VARIANT=$(FAST_VARIANT) \
	COMPACT_SOURCE=fast-source COMPACT_SRC=$(FAST_SRC) COMPACT_DESIGN=$(FAST_DESIGN) \
	COMPACT_PIN_TABLE=doc/pin_order_compact.rst COMPACT_PIN_OPTIONS=--all-edges SRAM_CLOCK_GATES=1 \
	PRELUDE_SDC=$(FAST_PRELUDE_SDC) SWITCH_PLUSARGS=+period_ns=$(FAST_PERIOD_NS) CLOCK_HALF_PS=$(FAST_HALF_PS)

# release 2.1's negatives of the pin edges and the SRAM gates, on the grade
fast_lp_make = $(MAKE) --no-print-directory COMPACT_LP_CHECK_FLOW=$(FAST_CHECK_FLOW) \
	COMPACT_LP_CHECK_DIR=$(FAST_CHECK_DIR) COMPACT_LP_VARIANT=$(FAST_VARIANT) \
	COMPACT_LP_UNGATED_FLOW=$(FAST_UNGATED_FLOW) PRELUDE_SDC=$(FAST_PRELUDE_SDC)

# release 2.0's checks under their own names with fast- in front; the routed
# clock report is fast-clock-report-routed, since fast-clock-report reads the
# grade's first tree
fast_reused = views-checks equiv switch-sim check-selftest nlms-latency scan-shift stitch-negative \
	clock-report-negative clock-gate-report xcheck check-floorplan check-slvt pin-coordinates pin-coordinates-negative

.PHONY: fast-checks fast-signoff fast-views fast-clock-report-routed fast-handoff-sdc fast-pin-edges-negative \
	fast-sram-gates-negative fast-ungated-negative fast-gated-registers fast-power-table fast-trim-sizes fast-period-check \
	fast-handoff-sdc-negative fast-period-check-negative \
	$(addprefix fast-,$(fast_reused))

$(addprefix fast-,$(fast_reused)): fast-%:
	$(fast_check_make) compact-$*

fast-clock-report-routed:
	$(fast_check_make) compact-clock-report

fast-pin-edges-negative fast-sram-gates-negative fast-ungated-negative: fast-%:
	$(fast_lp_make) compact-lp-$*

# The views stage writes each mode's hand-off constraints from the shared mode
# file, which alone gives clk_a release 2.1's period. The grade's hand-off
# files are written again from the grade's mode files, and each must set the
# grade's period ahead of the clocks.
fast_handoff_modes := func_A func_B shift
fast_period_ps = $(shell sed -n 's/^set ::clk_a_period \([0-9.]*\)$$/\1/p' $(FAST_PRELUDE_SDC))

fast-views:
	$(fast_check_make) compact-views
	$(MAKE) --no-print-directory fast-handoff-sdc

# $(call fast_handoff_test,FILE): FILE sets clk_a to the grade's period ahead of its clocks
fast_handoff_test = period=$$(grep -n -m 1 '^set ::clk_a_period ' $(1)); \
	clock=$$(grep -n -m 1 '^create_clock -name clk_a ' $(1)); \
	test -n "$$period" && test -n "$$clock" && test "$${period\#*:}" = "set ::clk_a_period $(fast_period_ps)" \
		&& test "$${period%%:*}" -lt "$${clock%%:*}"

fast-handoff-sdc:
	test -n "$(fast_period_ps)" || { echo "fast-handoff-sdc: no clk_a period in $(FAST_PRELUDE_SDC)"; exit 1; }
	for mode in $(fast_handoff_modes); do \
		tclsh scripts/flat_sdc.tcl im2c_fast_$$mode.sdc $(FAST_VIEWS_DIR)/im2c_$$mode.sdc || exit 1; \
		$(call fast_handoff_test,$(FAST_VIEWS_DIR)/im2c_$$mode.sdc) \
			|| { echo "fast-handoff-sdc: $$mode does not set clk_a to $(fast_period_ps) ps ahead of its clocks"; exit 1; }; \
		echo "fast-handoff-sdc: $(FAST_VIEWS_DIR)/im2c_$$mode.sdc sets clk_a to $(fast_period_ps) ps at line $${period%%:*}"; \
	done

# release 2.1's func_A file, as the views stage writes it, and the grade's
# with clk_a at 678.11 ps must each fail
fast_handoff_negative_dir = $(FAST_CHECK_DIR)/handoff-negative

fast-handoff-sdc-negative:
	rm -rf $(fast_handoff_negative_dir)
	mkdir -p $(fast_handoff_negative_dir)
	tclsh scripts/flat_sdc.tcl im2c_func_A.sdc $(fast_handoff_negative_dir)/released.sdc
	tclsh scripts/flat_sdc.tcl im2c_fast_func_A.sdc $(fast_handoff_negative_dir)/slower.sdc
	sed -i 's/^set ::clk_a_period $(fast_period_ps)$$/set ::clk_a_period $(fast_period_ps)1/' $(fast_handoff_negative_dir)/slower.sdc
	grep -q '^set ::clk_a_period $(fast_period_ps)1$$' $(fast_handoff_negative_dir)/slower.sdc
	for copy in released slower; do \
		if $(call fast_handoff_test,$(fast_handoff_negative_dir)/$$copy.sdc); then \
			echo "fast-handoff-sdc-negative: $$copy.sdc passed"; exit 1; fi; \
	done
	echo "fast-handoff-sdc-negative: release 2.1's file and the slower clock failed, as they must"

# Each session of the checks that reads a mode's constraints without the
# flow's settings must have read the grade's clk_a period; the flow's own
# sessions take it from flow/fast.tcl.
fast_period_logs = $(foreach mode,func_A func_B,$(foreach corner,SS FF,$(FAST_CHECK_DIR)/layout/final/clock_report_$(mode)_$(corner).log)) \
	$(foreach corner,$(SWITCH_CORNERS),$(FAST_CHECK_DIR)/switchsim/sdf_$(corner).log) \
	$(foreach run,$(views_runs),$(FAST_VIEWS_DIR)/compare/mode_$(run).log)

# $(call fast_period_test,LOG)
fast_period_test = grep -q -F "$(FAST_PRELUDE_SDC) read first, clk_a at $(fast_period_ps) ps" $(1) 2>/dev/null

fast-period-check:
	test -n "$(fast_period_ps)" || { echo "fast-period-check: no clk_a period in $(FAST_PRELUDE_SDC)"; exit 1; }
	status=0; for log in $(fast_period_logs); do \
		$(call fast_period_test,$$log) || { echo "fast-period-check: $$log does not show clk_a at $(fast_period_ps) ps"; status=1; }; \
	done; \
	test $$status = 0 && echo "fast-period-check: $(words $(fast_period_logs)) sessions read clk_a at $(fast_period_ps) ps"; \
	exit $$status

# the first clock report's log with release 2.1's period, and a log that
# does not exist, must each fail
fast-period-check-negative:
	mkdir -p $(FAST_CHECK_DIR)/period-negative
	sed 's/clk_a at $(fast_period_ps) ps/clk_a at 813.8 ps/' $(firstword $(fast_period_logs)) \
		> $(FAST_CHECK_DIR)/period-negative/released.log
	grep -q 'clk_a at 813.8 ps' $(FAST_CHECK_DIR)/period-negative/released.log
	for log in released missing; do \
		if $(call fast_period_test,$(FAST_CHECK_DIR)/period-negative/$$log.log); then \
			echo "fast-period-check-negative: $$log.log passed"; exit 1; fi; \
	done
	echo "fast-period-check-negative: release 2.1's period and a missing log failed, as they must"

# Every check runs, FAST_CHECK_JOBS of release 2.0's side by side, then the
# negatives of release 2.1 and the grade's own figures one after another; the
# target fails if one of them fails. The switch simulation fails while the
# phase floor is missed.
fast-checks:
	status=0; $(fast_check_make) compact-checks || status=1; \
	$(MAKE) --no-print-directory -k fast-pin-edges-negative fast-sram-gates-negative fast-ungated-negative \
		fast-handoff-sdc fast-handoff-sdc-negative fast-gated-registers fast-power-table fast-period-check \
		fast-period-check-negative || status=1; \
	exit $$status

# the sign-off of the grade, then its own checks; SIGNOFF_FLAGS takes
# --record or --release
fast-signoff: fast-final
	$(MAKE) --no-print-directory fast-views
	status=0; signoff run $(FAST_SIGNOFF_CONFIG) -D flow=$(FAST_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

include tools/fast_checks.mk

# register bits behind a gate of their own on the grade's routed layout,
# beside release 2.1's
fast-gated-registers:
	@$(call compact_lp_done,$(FAST_CHECK_FLOW))
	mkdir -p $(FAST_CHECK_DIR)/gating
	$(call fast_gated_registers,$(FAST_CHECK_FLOW)/final/im2c.def,$(FAST_CHECK_DIR)/gating/fast.log)
	$(call fast_gated_registers,$(FAST_REFERENCE_FLOW)/final/im2c.def,$(FAST_CHECK_DIR)/gating/reference.log)
	echo "FIGURE release $(FAST_RELEASE) $$(grep -h '^FIGURE' $(FAST_CHECK_DIR)/gating/fast.log | cut -d ' ' -f 2-)"
	echo "FIGURE release $(FAST_REFERENCE_RELEASE) $$(grep -h '^FIGURE' $(FAST_CHECK_DIR)/gating/reference.log | cut -d ' ' -f 2-)"

# Workload power by part and the worst drop, from the grade's sign-off
# report, beside release 2.1's recorded figures (run signoff-13, whose parts
# the integration notes give). The sign-off measures func_A alone, since the
# workload runs on clk_a; func_B is estimated from it.
FAST_REFERENCE_PARTS ?= macro_power_mw=28.85 clock_power_mw=4.39 sequential_power_mw=5.31 \
	combinational_power_mw=7.06 leakage_power_mw=2.79

FAST_REFERENCE_NAME ?= im2c_compact_lp
FAST_REFERENCE_PERIOD_NS ?= 0.8138

fast-power-table:
	python3 scripts/power_table.py --report $(FAST_SIGNOFF_DIR)/report.json --period-ns $(FAST_PERIOD_NS) \
		--mode-b-period-ns 1.01725 --reference runs/signoff.csv --reference-name $(FAST_REFERENCE_NAME) \
		--reference-period-ns $(FAST_REFERENCE_PERIOD_NS) --recorded $(FAST_REFERENCE_PARTS) \
		--release "release $(FAST_RELEASE)"

# The trim inverter swapped in copies of the routed DEF, each timed with the
# routed SPEF, and the distortion of every clk_core sink read for each; the
# table that trim_inverter is chosen from.
FAST_TRIM_CELLS ?= INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
FAST_TRIM_INSTANCE := u_clk_mux.u_core_trim.u_cell
fast_trim_dir = $(FAST_CHECK_DIR)/trim

fast-trim-sizes:
	@$(call compact_lp_done,$(FAST_CHECK_FLOW))
	mkdir -p $(fast_trim_dir)
	echo "trim in the routed layout: $$(grep -m 1 '^    - $(FAST_TRIM_INSTANCE) ' $(FAST_CHECK_FLOW)/final/im2c.def | cut -d ' ' -f 7)"
	for cell in $(FAST_TRIM_CELLS); do \
		rm -rf $(fast_trim_dir)/$$cell && mkdir -p $(fast_trim_dir)/$$cell || exit 1; \
		sed 's/^\(    - $(subst .,\.,$(FAST_TRIM_INSTANCE)) \)INVx[0-9]*_ASAP7_75t_[A-Z]* /\1'$$cell' /' \
			$(FAST_CHECK_FLOW)/final/im2c.def > $(fast_trim_dir)/$$cell/im2c.def; \
		grep -q "^    - $(FAST_TRIM_INSTANCE) $$cell " $(fast_trim_dir)/$$cell/im2c.def \
			|| { echo "fast-trim-sizes: $(FAST_TRIM_INSTANCE) not swapped to $$cell"; exit 1; }; \
		$(fast_check_make) SWITCH_DIR=$(fast_trim_dir)/$$cell SWITCH_DEF=$(fast_trim_dir)/$$cell/im2c.def \
			SWITCH_SPEF=$(FAST_CHECK_FLOW)/final/im2c.spef SWITCH_SPEF_DEF=$(fast_trim_dir)/$$cell/im2c.def \
			clock_stages > $(fast_trim_dir)/$$cell.log 2>&1 || { tail -n 5 $(fast_trim_dir)/$$cell.log; exit 1; }; \
		grep -q 'wires from $(FAST_CHECK_FLOW)/final/im2c.spef' $(fast_trim_dir)/$$cell.log \
			|| { echo "fast-trim-sizes: $$cell was not timed with the routed SPEF"; exit 1; }; \
		grep '^FIGURE' $(fast_trim_dir)/$$cell.log | sed "s/^FIGURE/FIGURE $$cell/"; \
	done
