# Checks of the grade's sources that need no layout: every sign-off run of the
# grade's testbench at the grade's clk_a period, the same runs at release
# 2.1's period against the unpatched testbench, the valid width negative, and
# release 2.1's lockstep bench and enable mutants at the grade's period
# (tools/fast_bench.mk). They run on release 2.1's RTL until the grade's RTL
# patch lands.

FAST_CHECK_DIR ?= $(FAST_DIR)/checks
# clk_a of the grade, as its locked limits give it
FAST_PERIOD_NS ?= 0.6781

include tools/fast_bench.mk

.PHONY: fast-source-checks

fast-source-checks:
	$(MAKE) -k --no-print-directory fast-bench fast-bench-compare fast-valid-negative fast-lockstep fast-mutants
