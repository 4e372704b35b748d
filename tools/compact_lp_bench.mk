# Simulator runs for release 2.1's hand-placed clock gates: the lockstep bench
# against release 1.1 (tests/compact_lp/im2c_lockstep_tb.sv), and the mutants
# of the gate enables (tests/compact_lp_mutants/), each run on release 1.1's
# testbench and on the lockstep bench, and the gate activity in the workload
# run. compact_lp/source.mk writes the patched copy, and eco/source.mk release
# 1.1's.

COMPACT_LP_BENCH_DESIGN ?= compact_lp/design.json
COMPACT_LP_LOCKSTEP_DIR ?= $(COMPACT_LP_DIR)/lockstep
COMPACT_LP_MUTANT_DIR ?= $(COMPACT_LP_DIR)/mutants
COMPACT_LP_MUTANT_JOBS ?= 4
COMPACT_LP_MUTANTS := $(sort $(wildcard tests/compact_lp_mutants/*.json))
COMPACT_LP_MUTANT_NAMES := $(notdir $(basename $(COMPACT_LP_MUTANTS)))
compact_lp_reference = $(COMPACT_LP_LOCKSTEP_DIR)/reference

# release 1.1's RTL with every module and the package renamed r11_*, so that
# both releases elaborate side by side
.PHONY: compact-lp-reference
compact-lp-reference: eco-source
	rm -rf $(compact_lp_reference)
	mkdir -p $(compact_lp_reference)
	for file in $(ECO_SRC)/rtl/*.sv; do \
		sed -E 's/\bim2c/r11_im2c/g' $$file > $(compact_lp_reference)/r11_$$(basename $$file) || exit 1; done
	grep -q '^module r11_im2c ' $(compact_lp_reference)/r11_im2c.sv

# $(call compact_lp_lockstep_files,RTL_DIR,LIST[,BENCH_DIR]): release 2.1 from
# RTL_DIR, release 1.1 renamed, the cell and SRAM models of BENCH_DIR
# (release 2.1's by default), and the lockstep bench
compact_lp_lockstep_files = python3 -c "import json, os; d = json.load(open('$(COMPACT_LP_BENCH_DESIGN)')); \
	print('\n'.join(os.path.join('$(1)', os.path.basename(name)) for name in d['files']))" > $(2) && \
	echo $(compact_lp_reference)/r11_im2c_pkg.sv >> $(2) && \
	ls $(compact_lp_reference)/*.sv | grep -v '/r11_im2c_pkg.sv$$' >> $(2) && \
	ls $(or $(3),$(COMPACT_LP_SRC)/tb)/models/* >> $(2) && \
	echo tests/compact_lp/im2c_lockstep_tb.sv >> $(2)

.PHONY: compact-lp-lockstep
compact-lp-lockstep: compact-lp-source compact-lp-reference
	$(call compact_lp_lockstep_files,$(COMPACT_LP_SRC)/rtl,$(COMPACT_LP_LOCKSTEP_DIR)/files.f)
	tools/compact_lp_lockstep.sh $(COMPACT_LP_LOCKSTEP_DIR)/files.f $(COMPACT_LP_LOCKSTEP_DIR)/unmutated all
	cat $(COMPACT_LP_LOCKSTEP_DIR)/unmutated/runs.log
	grep -h '^LOCKSTEP' $(COMPACT_LP_LOCKSTEP_DIR)/unmutated/zero-1.log
	grep -qx pass $(COMPACT_LP_LOCKSTEP_DIR)/unmutated/verdict

# Every run of both benches must pass on the patched copy, and each mutant
# must fail a run of either bench or hang it. A survivor, an edit that does
# not apply, a build that fails and a run that crashes all fail the target.
.PHONY: compact-lp-mutants
compact-lp-mutants:
	@test -n "$(COMPACT_LP_MUTANTS)" || { echo "compact-lp-mutants: no mutant in tests/compact_lp_mutants"; false; }
	@$(MAKE) --no-print-directory compact-lp-source compact-lp-reference
	rm -rf $(COMPACT_LP_MUTANT_DIR)
	@$(MAKE) --no-print-directory -j $(COMPACT_LP_MUTANT_JOBS) \
		$(foreach name,unmutated $(COMPACT_LP_MUTANT_NAMES),$(COMPACT_LP_MUTANT_DIR)/$(name)/verdict)
	@for name in unmutated $(COMPACT_LP_MUTANT_NAMES); do \
		echo "compact-lp-mutants: $$name: $$(cat $(COMPACT_LP_MUTANT_DIR)/$$name/verdict)"; done
	@bench=$$(cat $(foreach name,$(COMPACT_LP_MUTANT_NAMES),$(COMPACT_LP_MUTANT_DIR)/$(name)/verdict) | grep -c '^bench: caught'); \
		either=$$(cat $(foreach name,$(COMPACT_LP_MUTANT_NAMES),$(COMPACT_LP_MUTANT_DIR)/$(name)/verdict) \
			| grep -v 'bench: error\|lockstep: error' | grep -c 'caught'); \
		echo "compact-lp-mutants: $$bench of $(words $(COMPACT_LP_MUTANT_NAMES)) caught by the testbench, $$either by either bench"; \
		grep -qx 'bench: pass; lockstep: pass' $(COMPACT_LP_MUTANT_DIR)/unmutated/verdict && \
		test $$either -eq $(words $(COMPACT_LP_MUTANT_NAMES))

$(COMPACT_LP_MUTANT_DIR)/unmutated/verdict:
	mkdir -p $(@D)
	MAKE="$(MAKE)" tools/eco_bench.sh $(COMPACT_LP_BENCH_DESIGN) $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_SRC)/tb $(@D)/bench all > /dev/null
	$(call compact_lp_lockstep_files,$(COMPACT_LP_SRC)/rtl,$(@D)/lockstep.f)
	tools/compact_lp_lockstep.sh $(@D)/lockstep.f $(@D)/lockstep all > /dev/null
	echo "bench: $$(cat $(@D)/bench/verdict); lockstep: $$(cat $(@D)/lockstep/verdict)" > $@

$(COMPACT_LP_MUTANT_DIR)/%/verdict: tests/compact_lp_mutants/%.json
	mkdir -p $(@D)
	if python3 scripts/edit_rtl.py $< $(COMPACT_LP_SRC)/rtl $(@D)/rtl > $(@D)/edit.log 2>&1; then \
		MAKE="$(MAKE)" tools/eco_bench.sh $(COMPACT_LP_BENCH_DESIGN) $(@D)/rtl $(COMPACT_LP_SRC)/tb $(@D)/bench until-fail > /dev/null; \
		$(call compact_lp_lockstep_files,$(@D)/rtl,$(@D)/lockstep.f) && \
		tools/compact_lp_lockstep.sh $(@D)/lockstep.f $(@D)/lockstep until-fail > /dev/null; \
		echo "bench: $$(cat $(@D)/bench/verdict); lockstep: $$(cat $(@D)/lockstep/verdict)" > $@; \
	else echo "error the edit does not apply, see $(@D)/edit.log" > $@; fi

# How often each gate of release 2.1 opens in the bench's workload run, inside
# the sign-off's power window: rising edges at each gate's output against
# those of its clock.
COMPACT_LP_ACTIVITY_DIR ?= $(COMPACT_LP_DIR)/activity
COMPACT_LP_ACTIVITY_WINDOW ?= +from_ns=190 +to_ns=6990

.PHONY: compact-lp-gate-activity
compact-lp-gate-activity: compact-lp-source
	rm -rf $(COMPACT_LP_ACTIVITY_DIR)
	mkdir -p $(COMPACT_LP_ACTIVITY_DIR)
	python3 -c "import json; d = json.load(open('$(COMPACT_LP_BENCH_DESIGN)')); \
		print('\n'.join(d['files'] + d['bench']['files']))" > $(COMPACT_LP_ACTIVITY_DIR)/files.f
	ls $(COMPACT_LP_SRC)/tb/models/* >> $(COMPACT_LP_ACTIVITY_DIR)/files.f
	echo tests/compact_lp/im2c_gate_activity.sv >> $(COMPACT_LP_ACTIVITY_DIR)/files.f
	poppy sim -f $(COMPACT_LP_ACTIVITY_DIR)/files.f --top im2c_tb --top im2c_gate_activity --threads 1 \
		+test=workload +period_ns=$(shell python3 -c "import json; print(json.load(open('$(COMPACT_LP_BENCH_DESIGN)'))['clocks'][0]['period_ns'])") \
		$(COMPACT_LP_ACTIVITY_WINDOW) > $(COMPACT_LP_ACTIVITY_DIR)/workload.log 2>&1 \
		|| { tail -20 $(COMPACT_LP_ACTIVITY_DIR)/workload.log; false; }
	grep -q '^BENCH PASS$$' $(COMPACT_LP_ACTIVITY_DIR)/workload.log
	grep '^FIGURE workload_\|^ACTIVITY' $(COMPACT_LP_ACTIVITY_DIR)/workload.log
	test $$(grep -c '^ACTIVITY' $(COMPACT_LP_ACTIVITY_DIR)/workload.log) -eq 9
