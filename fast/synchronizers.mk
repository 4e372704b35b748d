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

# $(call sync_resolution,MODE,STAGE,FLOW,REPORT_DIR)
sync_resolution = MODE=$(1) STAGE=$(2) FLOW_DIR=$(3) REPORT_DIR=$(4) SYNC_RTL=$(SYNC_RTL) \
	PRELUDE_SDC='$(PRELUDE_SDC)' SDC_ROOT=$(SDC_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_splash -threads 2 scripts/sync_resolution.tcl > $(4)/sync_resolution_$(1).log 2>&1

.PHONY: sync-resolution sync-resolution-negative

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
