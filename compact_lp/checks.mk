# Release 2.1 runs release 2.0's own checks through compact/checks.mk on its
# own layout, sources and settings, with every pin held to release 2.0's pin
# table. The negatives below cover what is new. A run on another copy of the
# layout names it with COMPACT_LP_CHECK_FLOW=FOLDER.

COMPACT_LP_CHECK_FLOW ?= $(COMPACT_LP_DIR)
COMPACT_LP_CHECK_DIR ?= $(COMPACT_LP_DIR)/checks
COMPACT_LP_VIEWS_DIR ?= $(COMPACT_LP_CHECK_FLOW)/views
COMPACT_LP_VARIANT ?= flow/compact_lp.tcl
# release 2.0's routed layout, whose SRAM clock pins sit on leaf buffers
COMPACT_LP_UNGATED_FLOW ?= $(COMPACT_DIR)
COMPACT_LP_BYPASSED_SRAM ?= u_capture.banks[3].u_sram.u_macro

# The clock reports read SRAM_CLOCK_GATES from the environment, which the
# make below passes on to them.
compact_lp_check_make = $(MAKE) --no-print-directory COMPACT_CHECK_FLOW=$(COMPACT_LP_CHECK_FLOW) \
	COMPACT_CHECK_DIR=$(COMPACT_LP_CHECK_DIR) COMPACT_VIEWS_DIR=$(COMPACT_LP_VIEWS_DIR) \
	COMPACT_SYNTH_STAGES=$(COMPACT_LP_CHECK_FLOW)/synth/stages COMPACT_CHECK_VARIANT=$(COMPACT_LP_VARIANT) \
	COMPACT_SOURCE=compact-lp-source COMPACT_SRC=$(COMPACT_LP_SRC) COMPACT_DESIGN=compact_lp/design.json \
	COMPACT_PIN_TABLE=doc/pin_order_compact.rst COMPACT_PIN_OPTIONS=--all-edges SRAM_CLOCK_GATES=1

# release 2.0's checks under their own names with compact-lp- in front
compact_lp_reused = views views-checks equiv switch-sim check-selftest nlms-latency scan-shift stitch-negative \
	clock-report clock-report-negative clock-gate-report xcheck check-floorplan check-slvt \
	pin-coordinates pin-coordinates-negative

.PHONY: compact-lp-checks compact-lp-pin-edges-negative compact-lp-sram-gates-negative \
	compact-lp-ungated-negative $(addprefix compact-lp-,$(compact_lp_reused))

$(addprefix compact-lp-,$(compact_lp_reused)): compact-lp-%:
	$(compact_lp_check_make) compact-$*

# COMPACT_CHECK_JOBS of release 2.0's checks side by side, then the new
# negatives one after another; the target fails if one of them fails
compact-lp-checks:
	status=0; $(compact_lp_check_make) compact-checks || status=1; \
	$(MAKE) --no-print-directory -k compact-lp-pin-edges-negative compact-lp-sram-gates-negative \
		compact-lp-ungated-negative || status=1; \
	exit $$status

compact_lp_final = $(COMPACT_LP_CHECK_FLOW)/final
compact_lp_done = test -n "$(wildcard $(1)/final/key.*)" \
	|| { echo "compact-lp checks: $(1)/final holds no key, the stage has not finished"; exit 1; }

# A copy of the routed DEF with one north pin, and another with one clock
# pin, moved 36 nm along their edges must each fail on that pin alone.
compact_lp_pin_dir = $(COMPACT_LP_CHECK_DIR)/pins-edges

# $(call compact_lp_moved_pin,PIN,DX,DY,DEF): the routed DEF with PIN moved by DX and DY in DEF units
compact_lp_moved_pin = awk -v pin='$(1)' -v dx=$(2) -v dy=$(3) 'BEGIN { done = 0 } \
	$$1 == "-" && $$2 == pin && $$3 == "+" { moving = 1 } \
	moving && match($$0, /\+ FIXED \( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), f, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "+ FIXED ( " (f[4] + dx) " " (f[5] + dy) " )" substr($$0, RSTART + RLENGTH); \
		moving = 0; done = 1 } \
	{ print } END { exit !done }' $(compact_lp_final)/im2c.def > $(4)

# $(call compact_lp_pin_fault,PIN,EDGE,NAME): the check on the DEF NAME.def, which must fail on PIN alone
compact_lp_pin_fault = if python3 scripts/check_pin_coordinates.py $(compact_lp_pin_dir)/$(3).def doc/pin_order_compact.rst \
		--all-edges > $(compact_lp_pin_dir)/$(3).log; then \
		echo "compact-lp-pin-edges-negative: the moved $(1) passed"; exit 1; fi; \
	grep -F 'FAIL $(2)_coordinates: ``$(1)``' $(compact_lp_pin_dir)/$(3).log && \
	test "$$(grep -c '^FAIL' $(compact_lp_pin_dir)/$(3).log)" -eq 1

compact-lp-pin-edges-negative:
	@$(call compact_lp_done,$(COMPACT_LP_CHECK_FLOW))
	mkdir -p $(compact_lp_pin_dir)
	$(call compact_lp_moved_pin,apb_paddr[3],36,0,$(compact_lp_pin_dir)/north.def)
	$(call compact_lp_pin_fault,apb_paddr[3],north,north)
	$(call compact_lp_moved_pin,clk_b,-36,0,$(compact_lp_pin_dir)/south.def)
	$(call compact_lp_pin_fault,clk_b,south,south)
	echo "compact-lp-pin-edges-negative: apb_paddr[3] and clk_b, each moved, failed on that pin alone, as they must"

# The clock reports of the negatives write beside the database that they
# read, so each reads its layout through links in a folder of its own.
# $(call compact_lp_links,FLOW,FOLDER)
compact_lp_links = rm -rf $(2) && mkdir -p $(2)/final && for file in im2c.odb im2c.def im2c.spef im2c.v; do \
	ln -sfn $(abspath $(1))/final/$$file $(2)/final/$$file || exit 1; done

compact_lp_report_flags = --no-print-directory -j 1 -o final CLOCK_STAGE=final SRAM_CLOCK_GATES=1

# Release 2.1's layout with one SRAM clock pin moved ahead of its gate, onto
# the gate's clock input, must fail the clock report on that pin alone.
compact_lp_bypass_dir = $(COMPACT_LP_CHECK_DIR)/sram-bypass

compact-lp-sram-gates-negative:
	@$(call compact_lp_done,$(COMPACT_LP_CHECK_FLOW))
	$(call compact_lp_links,$(COMPACT_LP_CHECK_FLOW),$(compact_lp_bypass_dir))
	if $(MAKE) $(compact_lp_report_flags) FLOW_VARIANT=$(COMPACT_LP_VARIANT) FLOW_DIR=$(compact_lp_bypass_dir) \
		SRAM_CLOCK_GATE_BYPASS='$(COMPACT_LP_BYPASSED_SRAM)' clock_report > $(compact_lp_bypass_dir)/make.log 2>&1; then \
		echo "compact-lp-sram-gates-negative: the bypassed gate passed"; exit 1; fi
	grep -F 'sram gate miss: $(COMPACT_LP_BYPASSED_SRAM)/clk ' $(compact_lp_bypass_dir)/final/clock_report_func_A_SS.log
	test "$$(grep -c '^sram gate miss' $(compact_lp_bypass_dir)/final/clock_report_func_A_SS.log)" -eq 1
	grep 'misses: .*1 of 16 SRAM clock pins not behind their own gate' $(compact_lp_bypass_dir)/final/clock_report_func_A_SS.log
	echo "compact-lp-sram-gates-negative: $(COMPACT_LP_BYPASSED_SRAM) ahead of its gate failed on that pin alone, as it must"

# Release 2.0's layout, whose SRAM clock pins hang on leaf buffers, must
# fail the SRAM gate item of both reports on all sixteen pins.
compact_lp_ungated_dir = $(COMPACT_LP_CHECK_DIR)/ungated

# release 2.0's layout is built first where the check reads its own folder
compact-lp-ungated-negative: $(if $(filter $(COMPACT_DIR),$(COMPACT_LP_UNGATED_FLOW)),compact)
	@$(call compact_lp_done,$(COMPACT_LP_UNGATED_FLOW))
	$(call compact_lp_links,$(COMPACT_LP_UNGATED_FLOW),$(compact_lp_ungated_dir))
	if $(MAKE) $(compact_lp_report_flags) FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_DIR=$(compact_lp_ungated_dir) \
		clock_report > $(compact_lp_ungated_dir)/clock_report.log 2>&1; then \
		echo "compact-lp-ungated-negative: the clock report passed"; exit 1; fi
	grep 'misses: .*16 of 16 SRAM clock pins not behind their own gate' $(compact_lp_ungated_dir)/final/clock_report_func_A_SS.log
	test "$$(grep -c '^sram gate miss: .*/clk is driven by .*, not a clock gate' $(compact_lp_ungated_dir)/final/clock_report_func_A_SS.log)" -eq 16
	if $(MAKE) $(compact_lp_report_flags) FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_DIR=$(compact_lp_ungated_dir) \
		clock_gate_report > $(compact_lp_ungated_dir)/clock_gate_report.log 2>&1; then \
		echo "compact-lp-ungated-negative: the clock gate report passed"; exit 1; fi
	test "$$(grep -c '^sram gate miss: .*/clk is driven by .*, not a clock gate' $(compact_lp_ungated_dir)/final/clock_gate_report_func_A_SS.log)" -eq 16
	grep 'clock gate report: func_A SS: 16 SRAM clock pins without' $(compact_lp_ungated_dir)/final/clock_gate_report_func_A_SS.log
	echo "compact-lp-ungated-negative: release 2.0's sixteen ungated SRAM clock pins failed both reports, as they must"
