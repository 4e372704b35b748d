# Resolution time of every synchronizer at SS in func_A and func_B, from the
# placed (SYNC_STAGE=place) or routed (SYNC_STAGE=final) layout in FLOW_DIR.
# SYNC_RTL is the source folder that lists the synchronizers, for example
# release 2.1's patched copy. PRELUDE_SDC lists files read ahead of the mode's
# constraints, such as the grade's clk_a period, and SDC_ROOT is the folder
# whose constraints/ the mode's file sources.

SYNC_STAGE ?= final
SYNC_RTL ?= rtl
SYNC_REPORT_DIR ?= $(FLOW_DIR)/$(SYNC_STAGE)
PRELUDE_SDC ?=
SDC_ROOT ?= .

# $(call sync_resolution,MODE,STAGE,FLOW,REPORT_DIR[,MORE_PRELUDE])
sync_resolution = MODE=$(1) STAGE=$(2) FLOW_DIR=$(3) REPORT_DIR=$(4) SYNC_RTL=$(SYNC_RTL) \
	PRELUDE_SDC='$(strip $(PRELUDE_SDC) $(5))' SDC_ROOT=$(SDC_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_splash -threads 2 scripts/sync_resolution.tcl > $(4)/sync_resolution_$(1).log 2>&1

.PHONY: sync-resolution sync-resolution-negative sync-resolution-unnamed-negative sync-resolution-untimed-negative

sync-resolution:
	mkdir -p $(SYNC_REPORT_DIR)
	for mode in func_A func_B; do \
		$(call sync_resolution,$$mode,$(SYNC_STAGE),$(FLOW_DIR),$(SYNC_REPORT_DIR)) \
		|| { tail -n 5 $(SYNC_REPORT_DIR)/sync_resolution_$$mode.log; exit 1; }; \
		grep '^FIGURE' $(SYNC_REPORT_DIR)/sync_resolution_$$mode.log; done

# Two faulty inputs, each of which must fail for its own reason: the placed
# DEF with one clock switch synchronizer renamed, and the routed stage
# without its SPEF.
SYNC_RENAMED := u_clk_mux.u_select_sync_a
sync_negative_dir = $(SYNC_REPORT_DIR)/negative

sync-resolution-negative:
	rm -rf $(sync_negative_dir)
	mkdir -p $(sync_negative_dir)/renamed/place $(sync_negative_dir)/no_spef/final
	sed 's/$(subst .,\.,$(SYNC_RENAMED))\./$(SYNC_RENAMED)_moved./g' $(FLOW_DIR)/place/im2c.def \
		> $(sync_negative_dir)/renamed/place/im2c.def
	grep -q '$(SYNC_RENAMED)_moved\.' $(sync_negative_dir)/renamed/place/im2c.def
	if $(call sync_resolution,func_A,place,$(sync_negative_dir)/renamed,$(sync_negative_dir)/renamed); then \
		echo "sync-resolution-negative: the DEF without $(SYNC_RENAMED) passed"; exit 1; fi
	grep -F 'not in the netlist: $(SYNC_RENAMED) (im2c_sync)' $(sync_negative_dir)/renamed/sync_resolution_func_A.log
	test "$$(grep -c 'not in the netlist' $(sync_negative_dir)/renamed/sync_resolution_func_A.log)" -eq 1
	grep 'synchronizers of the RTL not found' $(sync_negative_dir)/renamed/sync_resolution_func_A.log
	ln -s $(abspath $(FLOW_DIR))/place/im2c.def $(sync_negative_dir)/no_spef/final/im2c.def
	if $(call sync_resolution,func_A,final,$(sync_negative_dir)/no_spef,$(sync_negative_dir)/no_spef); then \
		echo "sync-resolution-negative: the routed stage without its SPEF passed"; exit 1; fi
	grep 'im2c.spef not found' $(sync_negative_dir)/no_spef/sync_resolution_func_A.log
	echo "sync-resolution-negative: the renamed synchronizer and the missing SPEF each failed, as they must"

# $(call sync_failed_alone,LOG,MESSAGE): the run's one message is MESSAGE
sync_failed_alone = grep -F '$(2)' $(1) && test "$$(grep -c 'sync resolution: ' $(1))" -eq 1 && ! grep -q '^FIGURE' $(1)

# A copy of the placed DEF with a second pair of SYNC_RENAMED's flops under a
# name that no RTL module gives must fail as a synchronizer that the RTL
# does not name, and on nothing else.
SYNC_UNNAMED := u_clk_mux.u_select_sync_spare
sync_unnamed_dir = $(sync_negative_dir)/unnamed

sync-resolution-unnamed-negative:
	rm -rf $(sync_unnamed_dir)
	mkdir -p $(sync_unnamed_dir)/place
	count=$$(grep -c '^    - $(subst .,\.,$(SYNC_RENAMED))\.' $(FLOW_DIR)/place/im2c.def); \
	test "$$count" -eq 2 || { echo "sync-resolution-unnamed-negative: $$count cells of $(SYNC_RENAMED), 2 expected"; exit 1; }; \
	awk -v from='    - $(SYNC_RENAMED).' -v to='    - $(SYNC_UNNAMED).' -v added=$$count ' \
		/^COMPONENTS [0-9]+ ;$$/ { print "COMPONENTS " $$2 + added " ;"; inside = 1; next } \
		/^END COMPONENTS/ { inside = 0 } \
		{ print } \
		inside && index($$0, from) == 1 { print to substr($$0, length(from) + 1) }' \
		$(FLOW_DIR)/place/im2c.def > $(sync_unnamed_dir)/place/im2c.def
	test "$$(grep -c '^    - $(subst .,\.,$(SYNC_UNNAMED))\.' $(sync_unnamed_dir)/place/im2c.def)" -eq 2
	if $(call sync_resolution,func_A,place,$(sync_unnamed_dir),$(sync_unnamed_dir)); then \
		echo "sync-resolution-unnamed-negative: the DEF with $(SYNC_UNNAMED) passed"; exit 1; fi
	$(call sync_failed_alone,$(sync_unnamed_dir)/sync_resolution_func_A.log,does not name: $(SYNC_UNNAMED))
	echo "sync-resolution-unnamed-negative: the pair that the RTL does not name failed, as it must"

# The placed DEF with a prelude that takes SYNC_RENAMED's second flop out of
# timing must fail as a pair that cannot be timed, and on nothing else.
sync_untimed_dir = $(sync_negative_dir)/untimed

sync-resolution-untimed-negative:
	rm -rf $(sync_untimed_dir)
	mkdir -p $(sync_untimed_dir)/place
	ln -s $(abspath $(FLOW_DIR))/place/im2c.def $(sync_untimed_dir)/place/im2c.def
	printf '%s\n' 'set_false_path -to [get_cells {$(SYNC_RENAMED).data_out$$*}]' > $(sync_untimed_dir)/untimed.sdc
	if $(call sync_resolution,func_A,place,$(sync_untimed_dir),$(sync_untimed_dir),$(sync_untimed_dir)/untimed.sdc); then \
		echo "sync-resolution-untimed-negative: the pair without its timing passed"; exit 1; fi
	$(call sync_failed_alone,$(sync_untimed_dir)/sync_resolution_func_A.log,sync resolution: $(SYNC_RENAMED) cannot be timed from)
	echo "sync-resolution-untimed-negative: the untimed pair failed, as it must"

# both grades: release 2.1's routed layout at 813.8 ps, and the grade's
# placed layout (routed once its final stage exists) at 678.1 ps
FAST_SYNC_STAGE ?= place
.PHONY: fast-sync-resolution compact-lp-sync-resolution
fast-sync-resolution:
	$(MAKE) --no-print-directory sync-resolution FLOW_DIR=$(FAST_DIR) SYNC_STAGE=$(FAST_SYNC_STAGE) \
		SYNC_RTL=$(FAST_SRC)/rtl PRELUDE_SDC=constraints/im2c_fast.sdc

compact-lp-sync-resolution:
	$(MAKE) --no-print-directory sync-resolution FLOW_DIR=$(COMPACT_LP_DIR) SYNC_STAGE=final \
		SYNC_RTL=$(COMPACT_LP_SRC)/rtl
