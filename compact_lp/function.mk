# Checks of release 2.1's patched sources that need no layout: the released
# X check and NLMS latency check on the patched copy, the lockstep bench
# against release 1.1, and the mutants of the new gate enables
# (tools/compact_lp_bench.mk).

COMPACT_LP_CHECK_DIR ?= $(COMPACT_LP_DIR)/checks

include tools/compact_lp_bench.mk

compact_lp_sources = XCHECK_DESIGN=compact_lp/design.json XCHECK_RTL=$(COMPACT_LP_SRC)/rtl \
	XCHECK_BENCH=$(COMPACT_LP_SRC)/tb NLMS_LATENCY_DESIGN=compact_lp/design.json \
	NLMS_LATENCY_RTL=$(COMPACT_LP_SRC)/rtl NLMS_LATENCY_BENCH=$(COMPACT_LP_SRC)/tb

# -j 1 keeps each check's own steps in order, since a negative reads what its
# check wrote
compact_lp_make_flags = --no-print-directory -k -j 1

.PHONY: compact-lp-source-checks compact-lp-xcheck compact-lp-nlms-latency

compact-lp-source-checks:
	$(MAKE) -k --no-print-directory compact-lp-xcheck compact-lp-nlms-latency compact-lp-lockstep compact-lp-mutants \
		compact-lp-gate-activity

compact-lp-xcheck: compact-lp-source
	$(MAKE) $(compact_lp_make_flags) XCHECK_DIR=$(COMPACT_LP_CHECK_DIR)/xcheck $(compact_lp_sources) xcheck xcheck-negative

compact-lp-nlms-latency: compact-lp-source
	$(MAKE) $(compact_lp_make_flags) NLMS_LATENCY_DIR=$(COMPACT_LP_CHECK_DIR)/nlms-latency $(compact_lp_sources) \
		nlms-latency nlms-latency-negative
