# Simulator runs of the release 1.1 testbench against the mutants of the new
# logic. eco/source.mk writes the patched copies that they start from.

ECO_BENCH_DESIGN ?= eco/design.json
ECO_MUTANT_DIR ?= $(ECO_DIR)/mutants
ECO_MUTANT_JOBS ?= 4
ECO_MUTANTS := $(sort $(wildcard tests/eco_mutants/*.json))
ECO_MUTANT_NAMES := $(notdir $(basename $(ECO_MUTANTS)))

# Every run must pass on the patched copy, and each mutant must fail a run or
# hang. A survivor, an edit that does not apply, a build that fails and a run
# that crashes all fail the target.
.PHONY: eco-mutants
eco-mutants:
	@test -n "$(ECO_MUTANTS)" || { echo "eco-mutants: no mutant in tests/eco_mutants"; false; }
	@$(MAKE) --no-print-directory eco-source
	rm -rf $(ECO_MUTANT_DIR)
	@$(MAKE) --no-print-directory -j $(ECO_MUTANT_JOBS) $(foreach name,unmutated $(ECO_MUTANT_NAMES),$(ECO_MUTANT_DIR)/$(name)/verdict)
	@echo "eco-mutants: unmutated: $$(cat $(ECO_MUTANT_DIR)/unmutated/verdict)"
	@for name in $(ECO_MUTANT_NAMES); do echo "eco-mutants: $$name: $$(cat $(ECO_MUTANT_DIR)/$$name/verdict)"; done
	@caught=$$(cat $(foreach name,$(ECO_MUTANT_NAMES),$(ECO_MUTANT_DIR)/$(name)/verdict) | grep -c '^caught'); \
		echo "eco-mutants: $$caught of $(words $(ECO_MUTANT_NAMES)) mutants caught"; \
		grep -qx pass $(ECO_MUTANT_DIR)/unmutated/verdict && test $$caught -eq $(words $(ECO_MUTANT_NAMES))

$(ECO_MUTANT_DIR)/unmutated/verdict:
	MAKE="$(MAKE)" tools/eco_bench.sh $(ECO_BENCH_DESIGN) $(ECO_SRC)/rtl $(ECO_SRC)/tb $(@D) all > /dev/null

$(ECO_MUTANT_DIR)/%/verdict: tests/eco_mutants/%.json
	mkdir -p $(@D)
	if python3 scripts/edit_rtl.py $< $(ECO_SRC)/rtl $(@D)/rtl > $(@D)/edit.log 2>&1; then \
		MAKE="$(MAKE)" tools/eco_bench.sh $(ECO_BENCH_DESIGN) $(@D)/rtl $(ECO_SRC)/tb $(@D) until-fail > /dev/null; \
	else echo "error the edit does not apply, see $(@D)/edit.log" > $@; fi
