# Checks of release 3.0 that need no layout of the grade.

# Releases 1.0 to 2.1 read exactly the constraints of SDC_REFERENCE, the last
# commit before clk_a's period became a setting: every mode's file and the
# flow's, written back by the timer on release 1.0's and release 2.1's routed
# DEFs, before and after the tree, with and without release 2.1's shift
# balance. The negative compares against a copy whose clk_a default is
# 0.1 ps longer and must find the difference.
SDC_REFERENCE ?= 6e6cedd
SDC_COMPARE_DEFS ?= $(FLOW_DIR)/final/im2c.def $(COMPACT_LP_DIR)/final/im2c.def
SDC_COMPARE_JOBS ?= 4

.PHONY: fast-sdc-unchanged fast-sdc-unchanged-negative
fast-sdc-unchanged:
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/sdc_compare.sh $(SDC_REFERENCE) $(FAST_DIR)/sdc_compare \
		$(SDC_COMPARE_JOBS) $(SDC_COMPARE_DEFS)

fast-sdc-unchanged-negative:
	rm -rf $(FAST_DIR)/sdc_negative_reference
	mkdir -p $(FAST_DIR)/sdc_negative_reference
	cp -r constraints $(FAST_DIR)/sdc_negative_reference/
	sed -i 's/set ::clk_a_period 813.8$$/set ::clk_a_period 813.9/' $(FAST_DIR)/sdc_negative_reference/constraints/im2c_clocks.sdc
	grep -q 'clk_a_period 813.9$$' $(FAST_DIR)/sdc_negative_reference/constraints/im2c_clocks.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/sdc_compare.sh $(FAST_DIR)/sdc_negative_reference $(FAST_DIR)/sdc_negative \
		$(SDC_COMPARE_JOBS) $(COMPACT_LP_DIR)/final/im2c.def > $(FAST_DIR)/sdc_negative.log 2>&1; \
		status=$$?; cat $(FAST_DIR)/sdc_negative.log; \
		test $$status -eq 1 && grep -q 'im2c_func_A.built0.balance0 differs' $(FAST_DIR)/sdc_negative.log
