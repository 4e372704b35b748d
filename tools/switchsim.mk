# Simulator commands of the clock switch run on the routed netlist with
# delays. The cell models, the netlist copies and the SDF are made in the
# build folder and never committed.

SWITCH_DIR ?= build/switchsim
SWITCH_NETLIST ?= build/flow/final/im2c.v
SWITCH_DEF ?= build/flow/final/im2c.def
# the routed SPEF and the DEF that it was written with; when that DEF differs
# from SWITCH_DEF, the wires are extracted again
SWITCH_SPEF ?= build/flow/final/im2c.spef
SWITCH_SPEF_DEF ?= build/flow/final/im2c.def
SWITCH_CORNERS ?= SS FF
SWITCH_SEEDS ?= 1 2 3 4
SWITCH_NEGATIVE_SEEDS ?= 1 2 3
SWITCH_ROUNDS ?= 3
SWITCH_THREADS ?= 2
SWITCH_PLATFORM ?= $(PLATFORM_DIR)
# bench folder; a patched copy of the sources names its own
SWITCH_BENCH ?= tb
# more plusargs of every run, such as +period_ns=N for another clk_a
SWITCH_PLUSARGS ?=

switch_sdc := $(wildcard constraints/*.sdc)

$(SWITCH_DIR)/cells/cells.f: scripts/sim_cell_models.py
	mkdir -p $(SWITCH_DIR)
	python3 scripts/sim_cell_models.py --kit $(SWITCH_PLATFORM)/verilog/stdcell --out $(SWITCH_DIR)/cells

$(SWITCH_DIR)/im2c_sim.v: $(SWITCH_NETLIST) scripts/switch_netlist.py
	mkdir -p $(SWITCH_DIR)
	python3 scripts/switch_netlist.py $(SWITCH_NETLIST) $@

$(SWITCH_DIR)/im2c_broken.v: $(SWITCH_NETLIST) scripts/switch_netlist.py
	mkdir -p $(SWITCH_DIR)
	python3 scripts/switch_netlist.py --break-interlock $(SWITCH_NETLIST) $@

# one corner's delays from the routed design
$(SWITCH_DIR)/im2c_%.sdf: $(SWITCH_DEF) $(wildcard $(SWITCH_SPEF) $(SWITCH_SPEF_DEF)) scripts/write_sdf.tcl $(switch_sdc)
	mkdir -p $(SWITCH_DIR)
	if test -s $(SWITCH_SPEF) && cmp -s $(SWITCH_SPEF_DEF) $(SWITCH_DEF); then spef=$(SWITCH_SPEF); \
		echo "switch sdf $*: wires from $(SWITCH_SPEF)"; \
	else spef=; echo "switch sdf $*: $(SWITCH_SPEF) is not of $(SWITCH_DEF), wires extracted"; fi; \
	CORNER=$* PLATFORM_DIR=$(SWITCH_PLATFORM) DEF=$(SWITCH_DEF) SPEF=$$spef SDF=$@.part \
		openroad -exit -no_splash -threads $(SWITCH_THREADS) scripts/write_sdf.tcl > $(SWITCH_DIR)/sdf_$*.log 2>&1 \
		|| { grep -v 'STA-1212' $(SWITCH_DIR)/sdf_$*.log | tail -n 5; false; }
	grep '^write sdf' $(SWITCH_DIR)/sdf_$*.log
	mv $@.part $@

# $(call switch_run,NETLIST): one run of the bench; the shell gives corner,
# seed and log, and gets code, the simulator's exit code
switch_run = poppy sim -f $(SWITCH_DIR)/cells/cells.f $(SWITCH_BENCH)/models/fakeram7_256x32.v \
	$(SWITCH_BENCH)/models/fakeram_256x64.v $(1) $(SWITCH_BENCH)/im2c_switch_netlist_tb.sv --top im2c_switch_netlist_tb --timescale-override 1ps/1ps \
	-sdf max:im2c_switch_netlist_tb.dut=$(SWITCH_DIR)/im2c_$$corner.sdf -sdf_macro fakeram7_256x32,fakeram_256x64 \
	+no_notifier -tchk_report $${log%.log}.tchk --threads $(SWITCH_THREADS) --cache $(SWITCH_DIR)/cache \
	+seed=$$seed +rounds=$(SWITCH_ROUNDS) $(SWITCH_PLUSARGS) > $$log 2>&1; code=$$?

# A run counts only with every cell and wire of the SDF annotated, and with
# timing-check violations on synchronizer first stages alone, where the
# crossings make them. With excuse_cut=1 (the broken interlock) a violation
# inside a switch window in which the bench found a phase cut short is also
# let off, because the short phase makes it: any register, an input register
# too, then sees its next edge early. Violations before the resets are
# released are not judged: the enables of the clock switch start unknown, so
# until the asynchronous reset has reached them a first source edge can pass
# as an unknown clk_core pulse, while the whole core is held in reset. The
# shell gets verdict (PASS, FAIL or none) and sound (1 when the run can be
# judged).
switch_judge = sound=1; \
	grep -q '^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).*parse errors 0' $$log \
		|| { echo "$$log: the SDF did not annotate every cell and wire"; sound=0; }; \
	release=$$(sed -n 's/^SWITCH resets released at \([0-9]*\) ps$$/\1/p' $$log); \
	test -n "$$release" || { echo "$$log: no reset release time"; release=0; sound=0; }; \
	test -f $${log%.log}.tchk || { echo "$$log: no timing-check report"; sound=0; }; \
	awk -F'\t' -v release=$$release 'NR > 1 && $$1 > release' $${log%.log}.tchk > $${log%.log}.judged 2>/dev/null; \
	awk -F'\t' '$$2 !~ /\.u_[a-z_]*sync[a-z_]*\.stage\$$/' $${log%.log}.judged > $${log%.log}.stray; \
	excused=0; \
	if test "$$excuse_cut" = 1; then \
		awk '/^SWITCH ERROR switch [0-9]+ .* during the switch,/ {cut[$$4] = 1} \
			/^SWITCH WINDOW [0-9]+ from / {start[$$3] = $$5; end[$$3] = $$8} \
			END {for (number in cut) if (number in start) print start[number], end[number]}' $$log > $${log%.log}.cut; \
		awk -F'\t' 'BEGIN {count = 0} FILENAME == ARGV[1] {split($$0, window, " "); first[count] = window[1]; last[count] = window[2]; count++; next} \
			{for (item = 0; item < count; item++) if ($$1 >= first[item] && $$1 <= last[item]) next; print}' \
			$${log%.log}.cut $${log%.log}.stray > $${log%.log}.unexcused; \
		excused=$$(( $$(wc -l < $${log%.log}.stray) - $$(wc -l < $${log%.log}.unexcused) )); \
		mv $${log%.log}.unexcused $${log%.log}.stray; \
	fi; \
	stray=$$(wc -l < $${log%.log}.stray); \
	judged=$$(wc -l < $${log%.log}.judged); \
	early=$$(awk -F'\t' -v release=$$release 'NR > 1 && $$1 <= release' $${log%.log}.tchk 2>/dev/null | wc -l); \
	test "$$stray" -eq 0 || { echo "$$log: $$stray timing-check violations off the synchronizer first stages"; \
		head -n 5 $${log%.log}.stray; sound=0; }; \
	verdict=none; \
	if grep -q '^SWITCH PASS' $$log; then verdict=PASS; elif grep -q '^SWITCH FAIL' $$log; then verdict=FAIL; fi; \
	if test $$verdict = PASS && test $$code -ne 0; then sound=0; fi; \
	if test $$verdict = none; then echo "$$log: no verdict, exit $$code"; tail -n 5 $$log; sound=0; fi; \
	grep '^SWITCH FIGURE seed [0-9]*:' $$log | sed "s/^/$$corner /"; \
	echo "$$corner seed $$seed: $$verdict, exit $$code; timing-check violations: $$judged after the reset release, \
	$$stray of them off the synchronizer first stages, $$excused more in switch windows with a phase cut short, \
	$$early before the release; $$(grep -c 'under the [0-9]* ps floor' $$log) floor lines, \
	$$(grep -c 'during the switch' $$log) switch phase lines, \
	$$(grep -c 'under two periods of the new clock' $$log) switch sequence lines"

.PHONY: switch_sim switch_sim-negative

# A-to-B-to-A switches at random phases, every corner and seed; passes when
# every run ends SWITCH PASS and can be judged
switch_sim: $(SWITCH_DIR)/cells/cells.f $(SWITCH_DIR)/im2c_sim.v $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/im2c_$(corner).sdf)
	rm -f $(SWITCH_DIR)/run_*
	@passed=0; runs=0; \
	for corner in $(SWITCH_CORNERS); do for seed in $(SWITCH_SEEDS); do \
		log=$(SWITCH_DIR)/run_$${corner}_$$seed.log; \
		$(call switch_run,$(SWITCH_DIR)/im2c_sim.v); \
		$(switch_judge); \
		runs=$$((runs + 1)); \
		if test $$sound = 1 && test $$verdict = PASS; then passed=$$((passed + 1)); fi; \
		grep '^SWITCH ERROR' $$log | head -n 4; \
	done; done; \
	echo "switch_sim: $$passed of $$runs runs passed"; \
	test $$passed -eq $$runs

# The same bench on a copy without the interlock: every run must end SWITCH
# FAIL, and the runs together must show a phase cut short during a switch.
switch_sim-negative: $(SWITCH_DIR)/cells/cells.f $(SWITCH_DIR)/im2c_broken.v $(SWITCH_DIR)/im2c_SS.sdf
	rm -f $(SWITCH_DIR)/negative_*
	@failed=0; runs=0; cut=0; corner=SS; excuse_cut=1; \
	for seed in $(SWITCH_NEGATIVE_SEEDS); do \
		log=$(SWITCH_DIR)/negative_$${corner}_$$seed.log; \
		$(call switch_run,$(SWITCH_DIR)/im2c_broken.v); \
		$(switch_judge); \
		runs=$$((runs + 1)); \
		if test $$sound = 1 && test $$verdict = FAIL && test $$code -ne 0; then failed=$$((failed + 1)); fi; \
		cut=$$((cut + $$(grep -c 'during the switch' $$log))); \
		grep 'during the switch' $$log | head -n 2; \
	done; \
	echo "switch_sim-negative: $$failed of $$runs runs failed, $$cut phases cut short during a switch"; \
	test $$failed -eq $$runs && test $$cut -gt 0
