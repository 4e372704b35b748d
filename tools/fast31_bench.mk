# The handshake reset test of release 3.1 in the simulator, at the grade's
# period and at the bench's default: it must pass on release 3.1's sources,
# and fail on release 3.0's sources and on each mutant of the mend in
# tests/fast31_mutants/, run with release 3.1's testbench. A survivor, a run
# without a verdict, a crash and an edit that does not apply fail the target.

FAST31_TEST_DIR ?= $(FAST31_DIR)/checks/reset-test
FAST31_TEST_PERIODS ?= 0.6781 none
FAST31_MUTANTS := $(sort $(wildcard tests/fast31_mutants/*.json))
FAST31_MUTANT_NAMES := $(basename $(notdir $(FAST31_MUTANTS)))
FAST31_TEST_JOBS ?= 4

fast31_test_cases := mended released $(FAST31_MUTANT_NAMES)

.PHONY: fast31-reset-test

fast31-reset-test:
	@test -n "$(FAST31_MUTANTS)" || { echo "fast31-reset-test: no mutant in tests/fast31_mutants"; false; }
	@test -f fast31/tb.patch || { echo "fast31-reset-test: no fast31/tb.patch"; false; }
	$(fast31_make) fast-source
	$(MAKE) --no-print-directory fast-source
	rm -rf $(FAST31_TEST_DIR)
	mkdir -p $(FAST31_TEST_DIR)
	date +%s > $(FAST31_TEST_DIR)/start
	echo +test=reset_handshake > $(FAST31_TEST_DIR)/runs.txt
	for name in $(FAST31_MUTANT_NAMES); do \
		python3 scripts/edit_rtl.py tests/fast31_mutants/$$name.json $(FAST31_DIR)/src/rtl $(FAST31_TEST_DIR)/$$name/rtl \
			|| exit 1; done
	for case in $(fast31_test_cases); do \
		case $$case in mended) rtl=$(FAST31_DIR)/src/rtl ;; released) rtl=$(FAST_DIR)/src/rtl ;; \
			*) rtl=$(FAST31_TEST_DIR)/$$case/rtl ;; esac; \
		mkdir -p $(FAST31_TEST_DIR)/$$case; \
		$(call fast_bench_files,$$rtl,$(FAST31_DIR)/src/tb,$(FAST31_TEST_DIR)/$$case/files.f) || exit 1; \
	done
	printf '%s\n' $(foreach case,$(fast31_test_cases),$(foreach period,$(FAST31_TEST_PERIODS),$(case):$(period))) \
		| xargs -P $(FAST31_TEST_JOBS) -I {} sh -c 'case=$${1%%:*}; period=$${1#*:}; \
			tools/fast_bench.sh $(FAST31_TEST_DIR)/$$case/files.f $(FAST31_TEST_DIR)/runs.txt \
			$(FAST31_TEST_DIR)/$$case/$$period $$period > /dev/null' sh {}
	status=0; for case in $(fast31_test_cases); do for period in $(FAST31_TEST_PERIODS); do \
		verdict=$$(cat $(FAST31_TEST_DIR)/$$case/$$period/verdict 2>/dev/null || echo "error no verdict"); \
		echo "fast31-reset-test: $$case at $$period: $$verdict"; \
		case "$$case:$$verdict" in \
			mended:pass) ;; \
			mended:*) status=1 ;; \
			*:fail*) grep -m 1 'BENCH FAIL' $(FAST31_TEST_DIR)/$$case/$$period/run1.log | sed 's/^/    /' ;; \
			*) echo "fast31-reset-test: $$case at $$period must fail the test"; status=1 ;; \
		esac; done; done; \
	$(call fast_elapsed,$(FAST31_TEST_DIR),fast31-reset-test); \
	exit $$status
