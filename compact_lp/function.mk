# Checks of release 2.1's patched sources that need no layout: the released
# X check and NLMS latency check on the patched copy (their targets are in
# compact_lp/checks.mk), the lockstep bench against release 1.1, and the
# mutants of the new gate enables (tools/compact_lp_bench.mk).

COMPACT_LP_CHECK_DIR ?= $(COMPACT_LP_DIR)/checks

include tools/compact_lp_bench.mk

.PHONY: compact-lp-source-checks

compact-lp-source-checks:
	$(MAKE) -k --no-print-directory compact-lp-xcheck compact-lp-nlms-latency compact-lp-lockstep compact-lp-mutants \
		compact-lp-gate-activity

