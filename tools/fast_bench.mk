# Simulator runs of the grade's testbench (build/fast/src/tb): the sign-off's
# runs at the grade's period, the same runs at release 2.1's period against
# the unpatched testbench on release 2.1's sources, the valid width negative,
# the switch netlist bench on release 2.1's routed netlist, and release 2.1's
# lockstep bench and enable mutants at the grade's period. Every target
# prints its run time.

FAST_BENCH_DESIGN ?= compact_lp/design.json
FAST_RELEASED_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(FAST_BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
FAST_BENCH_DIR ?= $(FAST_CHECK_DIR)/bench
FAST_COMPARE_DIR ?= $(FAST_CHECK_DIR)/bench-compare
FAST_NEGATIVE_DIR ?= $(FAST_CHECK_DIR)/valid-negative
FAST_NEGATIVE_EDIT ?= tests/cases/rx_out_valid_half_cycle.json
FAST_LOCKSTEP_DIR ?= $(FAST_CHECK_DIR)/lockstep
FAST_MUTANT_DIR ?= $(FAST_CHECK_DIR)/mutants
FAST_MUTANT_JOBS ?= $(COMPACT_LP_MUTANT_JOBS)

# clk_a's phase in whole ps by the testbench's own rule, and the period in
# the form that the lockstep bench prints it
fast_phase_ps = $(shell python3 -c 'import math; print(math.floor($(1) * 1000 + 0.5 + 0.5) // 2)')
FAST_PHASE_PS := $(call fast_phase_ps,$(FAST_PERIOD_NS))
FAST_RELEASED_PHASE_PS := $(call fast_phase_ps,$(FAST_RELEASED_PERIOD_NS))
fast_period_text := $(shell python3 -c 'print("%.4f" % $(FAST_PERIOD_NS))')

# $(call fast_bench_files,RTL_DIR,TB_DIR,LIST): the design from RTL_DIR, the models and the bench from TB_DIR
fast_bench_files = python3 -c "import json, os; d = json.load(open('$(FAST_BENCH_DESIGN)')); \
	print('\n'.join([os.path.join('$(1)', os.path.basename(name)) for name in d['files']] \
		+ sorted(os.path.join('$(2)', 'models', name) for name in os.listdir('$(2)/models')) \
		+ [os.path.join('$(2)', os.path.basename(name)) for name in d['bench']['files']]))" > $(3)

# $(call fast_bench_runs,LIST): the sign-off's plusargs, a run a line
fast_bench_runs = python3 -c "import json; print('\n'.join(json.load(open('$(FAST_BENCH_DESIGN)'))['bench']['plusargs']))" \
	> $(1) && test -s $(1)

# $(call fast_elapsed,DIR,NAME): the time since DIR/start
fast_elapsed = echo "$(2): run time $$(( $$(date +%s) - $$(cat $(1)/start) )) s"

# $(call fast_period_seen,DIR,PHASE_PS,RUNS): every run log in DIR names clk_a at twice PHASE_PS
fast_period_seen = test "$$(grep -l "^test .*, clk_a $$(( 2 * $(2) )) ps, " $(1)/run[0-9]*.log | wc -l)" -eq "$$(wc -l < $(3))" \
	|| { echo "a run in $(1) did not run clk_a at $$(( 2 * $(2) )) ps"; exit 1; }

.PHONY: fast-bench fast-bench-compare fast-valid-negative fast-switch-compare fast-lockstep fast-mutants

# Every run of the sign-off on the grade's sources at the grade's period, in
# the simulator and in Verilator as the sign-off builds it, side by side.
fast-bench: fast-source
	rm -rf $(FAST_BENCH_DIR)
	mkdir -p $(FAST_BENCH_DIR)
	date +%s > $(FAST_BENCH_DIR)/start
	$(call fast_bench_files,$(FAST_SRC)/rtl,$(FAST_SRC)/tb,$(FAST_BENCH_DIR)/files.f)
	$(call fast_bench_runs,$(FAST_BENCH_DIR)/runs.txt)
	ECO_BENCH_PERIOD_NS=$(FAST_PERIOD_NS) MAKE="$(MAKE)" tools/eco_bench.sh $(FAST_BENCH_DESIGN) $(FAST_SRC)/rtl \
		$(FAST_SRC)/tb $(FAST_BENCH_DIR)/verilator all > $(FAST_BENCH_DIR)/verilator.log 2>&1 & \
	tools/fast_bench.sh $(FAST_BENCH_DIR)/files.f $(FAST_BENCH_DIR)/runs.txt $(FAST_BENCH_DIR)/simulator $(FAST_PERIOD_NS) \
		| sed 's/^/simulator: /'; \
	wait
	test ! -f $(FAST_BENCH_DIR)/verilator/runs.log || sed 's/^/Verilator: /' $(FAST_BENCH_DIR)/verilator/runs.log
	sed 's/^/Verilator: /' $(FAST_BENCH_DIR)/verilator/verdict
	@$(call fast_elapsed,$(FAST_BENCH_DIR),fast-bench)
	grep -qx pass $(FAST_BENCH_DIR)/simulator/verdict
	grep -qx pass $(FAST_BENCH_DIR)/verilator/verdict
	@$(call fast_period_seen,$(FAST_BENCH_DIR)/simulator,$(FAST_PHASE_PS),$(FAST_BENCH_DIR)/runs.txt)
	@$(call fast_period_seen,$(FAST_BENCH_DIR)/verilator,$(FAST_PHASE_PS),$(FAST_BENCH_DIR)/runs.txt)

# Release 2.1's sources with the unpatched and the patched testbench at
# release 2.1's period, given as the sign-off gives it and left to the
# bench's default, in the simulator and in Verilator as the sign-off builds
# it: every pair of logs must be the same.
fast-bench-compare: fast-source compact-lp-source
	rm -rf $(FAST_COMPARE_DIR)
	mkdir -p $(FAST_COMPARE_DIR)
	date +%s > $(FAST_COMPARE_DIR)/start
	$(call fast_bench_runs,$(FAST_COMPARE_DIR)/runs.txt)
	$(call fast_bench_files,$(COMPACT_LP_SRC)/rtl,$(COMPACT_LP_SRC)/tb,$(FAST_COMPARE_DIR)/unpatched.f)
	$(call fast_bench_files,$(COMPACT_LP_SRC)/rtl,$(FAST_SRC)/tb,$(FAST_COMPARE_DIR)/patched.f)
	MAKE="$(MAKE)" tools/eco_bench.sh $(FAST_BENCH_DESIGN) $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_SRC)/tb \
		$(FAST_COMPARE_DIR)/unpatched-verilator all > $(FAST_COMPARE_DIR)/unpatched-verilator.log 2>&1 & \
	MAKE="$(MAKE)" tools/eco_bench.sh $(FAST_BENCH_DESIGN) $(COMPACT_LP_SRC)/rtl $(FAST_SRC)/tb \
		$(FAST_COMPARE_DIR)/patched-verilator all > $(FAST_COMPARE_DIR)/patched-verilator.log 2>&1 & \
	for period in $(FAST_RELEASED_PERIOD_NS) none; do for bench in unpatched patched; do \
		tools/fast_bench.sh $(FAST_COMPARE_DIR)/$$bench.f $(FAST_COMPARE_DIR)/runs.txt \
			$(FAST_COMPARE_DIR)/$$bench-$$period $$period > /dev/null; done; done; \
	wait
	status=0; for run in $(FAST_RELEASED_PERIOD_NS) none verilator; do \
		unpatched=$$(cat $(FAST_COMPARE_DIR)/unpatched-$$run/verdict); \
		patched=$$(cat $(FAST_COMPARE_DIR)/patched-$$run/verdict); \
		echo "fast-bench-compare: $$run: unpatched $$unpatched, patched $$patched"; \
		test "$$run" = verilator || tools/fast_bench_compare.sh poppy $(FAST_COMPARE_DIR)/unpatched-$$run \
			$(FAST_COMPARE_DIR)/patched-$$run || status=1; done; \
	tools/fast_bench_compare.sh verilator $(FAST_COMPARE_DIR)/unpatched-verilator $(FAST_COMPARE_DIR)/patched-verilator \
		|| status=1; \
	$(call fast_elapsed,$(FAST_COMPARE_DIR),fast-bench-compare); \
	exit $$status
	@$(call fast_period_seen,$(FAST_COMPARE_DIR)/patched-none,$(FAST_RELEASED_PHASE_PS),$(FAST_COMPARE_DIR)/runs.txt)
	@$(call fast_period_seen,$(FAST_COMPARE_DIR)/patched-$(FAST_RELEASED_PERIOD_NS),$(FAST_RELEASED_PHASE_PS),$(FAST_COMPARE_DIR)/runs.txt)

# The workload run on a copy of the grade's RTL whose rx_out_valid lasts one
# clk_core phase must fail the valid width check at both periods, naming the
# phase of each; the unpatched testbench must fail it at the grade's period on
# release 2.1's intact sources. Any other outcome fails the target.
fast-valid-negative: fast-source compact-lp-source
	rm -rf $(FAST_NEGATIVE_DIR)
	mkdir -p $(FAST_NEGATIVE_DIR)
	date +%s > $(FAST_NEGATIVE_DIR)/start
	python3 scripts/edit_rtl.py $(FAST_NEGATIVE_EDIT) $(FAST_SRC)/rtl $(FAST_NEGATIVE_DIR)/rtl
	$(call fast_bench_files,$(FAST_NEGATIVE_DIR)/rtl,$(FAST_SRC)/tb,$(FAST_NEGATIVE_DIR)/cut.f)
	$(call fast_bench_files,$(COMPACT_LP_SRC)/rtl,$(COMPACT_LP_SRC)/tb,$(FAST_NEGATIVE_DIR)/unpatched.f)
	echo +test=workload > $(FAST_NEGATIVE_DIR)/runs.txt
	for run in "cut $(FAST_PERIOD_NS) $(FAST_PHASE_PS)" "cut $(FAST_RELEASED_PERIOD_NS) $(FAST_RELEASED_PHASE_PS)" \
		"unpatched $(FAST_PERIOD_NS) $(FAST_RELEASED_PHASE_PS)"; do set -- $$run; \
		out=$(FAST_NEGATIVE_DIR)/$$1-$$2; \
		tools/fast_bench.sh $(FAST_NEGATIVE_DIR)/$$1.f $(FAST_NEGATIVE_DIR)/runs.txt $$out $$2 > /dev/null; \
		grep -qx "fail '+test=workload'" $$out/verdict \
			|| { echo "fast-valid-negative: $$1 at $$2 ns: $$(cat $$out/verdict), not a failure"; exit 1; }; \
		grep -m 1 "shorter than one clk_core cycle of two $$3 ps phases" $$out/run1.log \
			|| { echo "fast-valid-negative: $$1 at $$2 ns failed without the width check at $$3 ps"; exit 1; }; \
		echo "fast-valid-negative: $$1 at $$2 ns: $$(grep -c 'shorter than one clk_core cycle' $$out/run1.log) width lines"; \
	done
	@$(call fast_elapsed,$(FAST_NEGATIVE_DIR),fast-valid-negative)
	echo "fast-valid-negative: the half-cycle rx_out_valid failed the width check at both periods, and the unpatched testbench failed release 2.1 at the grade's period, as they must"

# The switch netlist bench on release 2.1's routed netlist at release 2.1's
# period, as compact-lp-switch-sim runs it, with the unpatched and the
# patched testbench in folders of their own. Both use the SDF of the
# unpatched folder, or those of FAST_SWITCH_SDF_DIR when it is given.
FAST_SWITCH_DIR ?= $(FAST_CHECK_DIR)/switch-compare
FAST_SWITCH_FLOW ?= $(COMPACT_LP_DIR)
FAST_SWITCH_SDF_DIR ?=
fast_switch_final = $(FAST_SWITCH_FLOW)/final
fast_switch_sdf = $(foreach corner,$(SWITCH_CORNERS),$(FAST_SWITCH_DIR)/$(1)/im2c_$(corner).sdf)
fast_switch_make = $(MAKE) --no-print-directory -k -j 1 -o final FLOW_VARIANT=$(COMPACT_LP_VARIANT) \
	SWITCH_NETLIST=$(fast_switch_final)/im2c.v SWITCH_DEF=$(fast_switch_final)/im2c.def \
	SWITCH_SPEF=$(fast_switch_final)/im2c.spef SWITCH_SPEF_DEF=$(fast_switch_final)/im2c.def

fast-switch-compare: fast-source compact-lp-source
	test -n "$(wildcard $(fast_switch_final)/key.*)" \
		|| { echo "fast-switch-compare: $(fast_switch_final) holds no key, the stage has not finished"; exit 1; }
	rm -rf $(FAST_SWITCH_DIR)
	mkdir -p $(FAST_SWITCH_DIR)/unpatched $(FAST_SWITCH_DIR)/patched
	date +%s > $(FAST_SWITCH_DIR)/start
	if test -n "$(FAST_SWITCH_SDF_DIR)"; then for corner in $(SWITCH_CORNERS); do \
		ln -f $(FAST_SWITCH_SDF_DIR)/im2c_$$corner.sdf $(FAST_SWITCH_DIR)/unpatched/ || exit 1; done; \
	else $(fast_switch_make) SWITCH_DIR=$(FAST_SWITCH_DIR)/unpatched $(call fast_switch_sdf,unpatched); fi
	for corner in $(SWITCH_CORNERS); do \
		ln -f $(FAST_SWITCH_DIR)/unpatched/im2c_$$corner.sdf $(FAST_SWITCH_DIR)/patched/ || exit 1; done
	$(fast_switch_make) $(addprefix -o ,$(call fast_switch_sdf,unpatched)) SWITCH_DIR=$(FAST_SWITCH_DIR)/unpatched \
		SWITCH_BENCH=$(COMPACT_LP_SRC)/tb switch_sim switch_sim-negative > $(FAST_SWITCH_DIR)/unpatched.log 2>&1 & \
	$(fast_switch_make) $(addprefix -o ,$(call fast_switch_sdf,patched)) SWITCH_DIR=$(FAST_SWITCH_DIR)/patched \
		SWITCH_BENCH=$(FAST_SRC)/tb switch_sim switch_sim-negative > $(FAST_SWITCH_DIR)/patched.log 2>&1 & \
	wait
	grep -h '^switch_sim' $(FAST_SWITCH_DIR)/unpatched.log | sed 's/^/unpatched: /'
	grep -h '^switch_sim' $(FAST_SWITCH_DIR)/patched.log | sed 's/^/patched: /'
	status=0; tools/fast_bench_compare.sh switch $(FAST_SWITCH_DIR)/unpatched $(FAST_SWITCH_DIR)/patched || status=1; \
	$(call fast_elapsed,$(FAST_SWITCH_DIR),fast-switch-compare); \
	exit $$status

# $(call fast_lockstep_files,RTL_DIR,LIST): the grade from RTL_DIR against
# release 1.1, with the grade's models
fast_lockstep_files = $(call compact_lp_lockstep_files,$(1),$(2),$(FAST_SRC)/tb)

fast_lockstep = LOCKSTEP_PERIOD_NS=$(FAST_PERIOD_NS) tools/compact_lp_lockstep.sh

# $(call fast_lockstep_seen,DIR): every lockstep run in DIR names the grade's period
fast_lockstep_seen = test "$$(grep -l '^LOCKSTEP clk_a period $(fast_period_text) ns' $(1)/*-[0-9].log | wc -l)" -eq 4 \
	|| { echo "a lockstep run in $(1) did not run clk_a at $(fast_period_text) ns"; exit 1; }

fast-lockstep: fast-source compact-lp-reference
	rm -rf $(FAST_LOCKSTEP_DIR)
	mkdir -p $(FAST_LOCKSTEP_DIR)
	date +%s > $(FAST_LOCKSTEP_DIR)/start
	$(call fast_lockstep_files,$(FAST_SRC)/rtl,$(FAST_LOCKSTEP_DIR)/files.f)
	$(fast_lockstep) $(FAST_LOCKSTEP_DIR)/files.f $(FAST_LOCKSTEP_DIR)/unmutated all
	cat $(FAST_LOCKSTEP_DIR)/unmutated/runs.log
	grep -h '^LOCKSTEP' $(FAST_LOCKSTEP_DIR)/unmutated/zero-1.log
	@$(call fast_elapsed,$(FAST_LOCKSTEP_DIR),fast-lockstep)
	grep -qx pass $(FAST_LOCKSTEP_DIR)/unmutated/verdict
	@$(call fast_lockstep_seen,$(FAST_LOCKSTEP_DIR)/unmutated)

# Release 2.1's enable mutants on the grade's sources at the grade's period:
# every run of both benches must pass unmutated, and each mutant must fail a
# run of either bench or hang it. A survivor, an edit that does not apply, a
# build that fails and a run that crashes all fail the target.
fast-mutants:
	@test -n "$(COMPACT_LP_MUTANTS)" || { echo "fast-mutants: no mutant in tests/compact_lp_mutants"; false; }
	@$(MAKE) --no-print-directory fast-source compact-lp-reference
	rm -rf $(FAST_MUTANT_DIR)
	mkdir -p $(FAST_MUTANT_DIR)
	date +%s > $(FAST_MUTANT_DIR)/start
	@$(MAKE) --no-print-directory -j $(FAST_MUTANT_JOBS) \
		$(foreach name,unmutated $(COMPACT_LP_MUTANT_NAMES),$(FAST_MUTANT_DIR)/$(name)/verdict)
	@for name in unmutated $(COMPACT_LP_MUTANT_NAMES); do \
		echo "fast-mutants: $$name: $$(cat $(FAST_MUTANT_DIR)/$$name/verdict)"; done
	@$(call fast_elapsed,$(FAST_MUTANT_DIR),fast-mutants)
	@bench=$$(cat $(foreach name,$(COMPACT_LP_MUTANT_NAMES),$(FAST_MUTANT_DIR)/$(name)/verdict) | grep -c '^bench: caught'); \
		either=$$(cat $(foreach name,$(COMPACT_LP_MUTANT_NAMES),$(FAST_MUTANT_DIR)/$(name)/verdict) \
			| grep -v 'bench: error\|lockstep: error' | grep -c 'caught'); \
		left=$$(( $(words $(COMPACT_LP_MUTANT_NAMES)) - either )); \
		echo "fast-mutants: at $(FAST_PERIOD_NS) ns, $$bench of $(words $(COMPACT_LP_MUTANT_NAMES)) caught by the testbench, $$either by either bench, $$left survived or in error"; \
		grep -qx 'bench: pass; lockstep: pass' $(FAST_MUTANT_DIR)/unmutated/verdict && \
		test $$either -eq $(words $(COMPACT_LP_MUTANT_NAMES))
	@$(call fast_period_seen,$(FAST_MUTANT_DIR)/unmutated/bench,$(FAST_PHASE_PS),$(FAST_MUTANT_DIR)/unmutated/bench/runs.txt)
	@$(call fast_lockstep_seen,$(FAST_MUTANT_DIR)/unmutated/lockstep)

$(FAST_MUTANT_DIR)/unmutated/verdict:
	mkdir -p $(@D)
	ECO_BENCH_PERIOD_NS=$(FAST_PERIOD_NS) MAKE="$(MAKE)" tools/eco_bench.sh $(FAST_BENCH_DESIGN) $(FAST_SRC)/rtl \
		$(FAST_SRC)/tb $(@D)/bench all > /dev/null
	$(call fast_lockstep_files,$(FAST_SRC)/rtl,$(@D)/lockstep.f)
	$(fast_lockstep) $(@D)/lockstep.f $(@D)/lockstep all > /dev/null
	echo "bench: $$(cat $(@D)/bench/verdict); lockstep: $$(cat $(@D)/lockstep/verdict)" > $@

$(FAST_MUTANT_DIR)/%/verdict: tests/compact_lp_mutants/%.json
	mkdir -p $(@D)
	if python3 scripts/edit_rtl.py $< $(FAST_SRC)/rtl $(@D)/rtl > $(@D)/edit.log 2>&1; then \
		ECO_BENCH_PERIOD_NS=$(FAST_PERIOD_NS) MAKE="$(MAKE)" tools/eco_bench.sh $(FAST_BENCH_DESIGN) $(@D)/rtl \
			$(FAST_SRC)/tb $(@D)/bench until-fail > /dev/null; \
		$(call fast_lockstep_files,$(@D)/rtl,$(@D)/lockstep.f) && \
		$(fast_lockstep) $(@D)/lockstep.f $(@D)/lockstep until-fail > /dev/null; \
		echo "bench: $$(cat $(@D)/bench/verdict); lockstep: $$(cat $(@D)/lockstep/verdict)" > $@; \
	else echo "error the edit does not apply, see $(@D)/edit.log" > $@; fi
