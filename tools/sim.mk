# Simulator commands of the project's own benches. The Makefile names only the targets.

XCHECK_DIR ?= build/xcheck
# a patched copy of the sources names its design description and folders
XCHECK_DESIGN ?= design.json
XCHECK_RTL ?= rtl
XCHECK_BENCH ?= tb

$(XCHECK_DIR)/files.f: $(XCHECK_DESIGN) $(wildcard $(XCHECK_RTL)/*.sv) $(wildcard $(XCHECK_BENCH)/models/*) $(XCHECK_BENCH)/im2c_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('$(XCHECK_DESIGN)'))['files']))" > $@
	ls $(XCHECK_BENCH)/models/* >> $@
	echo $(XCHECK_BENCH)/im2c_xcheck_tb.sv >> $@

# four-state run: no control output may be unknown once the resets have acted
xcheck: $(XCHECK_DIR)/files.f
	poppy sim -f $< --top im2c_xcheck_tb --threads 2 > $(XCHECK_DIR)/xcheck.log 2>&1 || (tail -20 $(XCHECK_DIR)/xcheck.log; false)
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log
	grep "^XCHECK" $(XCHECK_DIR)/xcheck.log

# the same bench with the resets never asserted must fail
xcheck-negative: $(XCHECK_DIR)/files.f
	if poppy sim -f $< --top im2c_xcheck_tb --threads 2 +skip_reset > $(XCHECK_DIR)/negative.log 2>&1; then \
		echo "xcheck-negative: the X check passed without a reset"; false; fi
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/negative.log
	echo "xcheck-negative: the X check failed without a reset, as it must"

.PHONY: xcheck xcheck-negative

# Error-to-update latency of the NLMS taps. The assertions in im2c_nlms hold
# every run to 16 edges, in the sign-off's bench too. The bench's checker,
# bound into im2c_nlms here, pairs each write with its error and gives the
# largest latency. Every run of the bench in design.json must end BENCH PASS
# with the checker's closing line. The design runs in two states from zeros,
# because in four states the capture SRAMs read unknown words that the bench
# refuses (reset_sweep and clock_switch).
NLMS_LATENCY_DIR ?= build/nlms-latency
NLMS_LATENCY_THREADS ?= 2
NLMS_LATENCY_SIM = poppy sim --top im2c_tb --threads $(NLMS_LATENCY_THREADS) --two-state=0 --two-state-module im2c
# a patched copy of the sources names its design description and folders
NLMS_LATENCY_DESIGN ?= design.json
NLMS_LATENCY_RTL ?= rtl
NLMS_LATENCY_BENCH ?= tb
NLMS_LATENCY_CHECK ?= $(NLMS_LATENCY_BENCH)/im2c_nlms_latency_check.sv
NLMS_LATENCY_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(NLMS_LATENCY_DESIGN)"))["clocks"][0]["period_ns"])')

# $(call nlms_latency_files,RTL_DIR,LIST): the design from RTL_DIR, the models, the bench and the checker
nlms_latency_files = python3 -c "import json; d = json.load(open('$(NLMS_LATENCY_DESIGN)')); \
	print('\n'.join([name.replace('$(NLMS_LATENCY_RTL)/', '$(1)/', 1) for name in d['files']]))" > $(2) && \
	ls $(NLMS_LATENCY_BENCH)/models/* >> $(2) && \
	python3 -c "import json; print('\n'.join(json.load(open('$(NLMS_LATENCY_DESIGN)'))['bench']['files']))" >> $(2) && \
	echo $(NLMS_LATENCY_CHECK) >> $(2)

nlms-latency:
	rm -rf $(NLMS_LATENCY_DIR)
	mkdir -p $(NLMS_LATENCY_DIR)
	$(call nlms_latency_files,$(NLMS_LATENCY_RTL),$(NLMS_LATENCY_DIR)/files.f)
	python3 -c "import json; print('\n'.join(json.load(open('$(NLMS_LATENCY_DESIGN)'))['bench']['plusargs']))" \
		> $(NLMS_LATENCY_DIR)/runs.txt
	test -s $(NLMS_LATENCY_DIR)/runs.txt
	status=0; index=0; while read -r plusargs; do index=$$((index + 1)); \
		log=$(NLMS_LATENCY_DIR)/run$$index.log; \
		$(NLMS_LATENCY_SIM) -f $(NLMS_LATENCY_DIR)/files.f $$plusargs \
			+period_ns=$(NLMS_LATENCY_PERIOD) > $$log 2>&1 || status=1; \
		grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|nlms_update_latency\|update_in_time' $$log || status=1; \
		echo "$$plusargs: $$(grep -h '^NLMS_LATENCY' $$log || { status=1; echo 'no NLMS_LATENCY line'; }) \
			$$(grep -h '^BENCH' $$log | tail -n 1)"; \
	done < $(NLMS_LATENCY_DIR)/runs.txt; exit $$status

# The workload run on a copy of the RTL whose imaginary weight writes land 8
# edges late (17 after their error) must stop on the assertion and on the
# checker. On a copy with 7 edges (16 after the error, the limit) both must
# stay silent, the checker must report 16, and the bench fails on the data.
# Any other outcome fails this target.
nlms-latency-negative:
	rm -rf $(NLMS_LATENCY_DIR)-negative
	mkdir -p $(NLMS_LATENCY_DIR)-negative
	for late in 8 7; do \
		python3 scripts/edit_rtl.py tests/cases/nlms_imag_update_late_$$late.json $(NLMS_LATENCY_RTL) \
			$(NLMS_LATENCY_DIR)-negative/rtl_$$late || exit 1; \
		$(call nlms_latency_files,$(NLMS_LATENCY_DIR)-negative/rtl_$$late,$(NLMS_LATENCY_DIR)-negative/files_$$late.f) \
			|| exit 1; \
		if $(NLMS_LATENCY_SIM) -f $(NLMS_LATENCY_DIR)-negative/files_$$late.f +test=workload \
			+period_ns=$(NLMS_LATENCY_PERIOD) > $(NLMS_LATENCY_DIR)-negative/late_$$late.log 2>&1; then \
			echo "nlms-latency-negative: the bench passed with updates $$late edges late"; exit 1; fi; \
		grep -h -m 1 "update_in_time" $(NLMS_LATENCY_DIR)-negative/late_$$late.log; \
		grep -h -m 1 "nlms_update_latency" $(NLMS_LATENCY_DIR)-negative/late_$$late.log; \
		grep -h "^NLMS_LATENCY" $(NLMS_LATENCY_DIR)-negative/late_$$late.log || exit 1; \
	done
	grep -q "imag_update_in_time" $(NLMS_LATENCY_DIR)-negative/late_8.log
	grep -q "nlms_update_latency: tap [0-9]* imaginary update" $(NLMS_LATENCY_DIR)-negative/late_8.log
	! grep -q "update_in_time\|nlms_update_latency" $(NLMS_LATENCY_DIR)-negative/late_7.log
	grep -q "^NLMS_LATENCY max 16 cycles" $(NLMS_LATENCY_DIR)-negative/late_7.log
	echo "nlms-latency-negative: the assertion and the checker fired at 17 edges and stayed silent at 16, as they must"

.PHONY: nlms-latency nlms-latency-negative

# How often each register bank of the synthesized netlist loads in the
# workload run, from a full dump of the simulation. The dump is large and stays
# in the build folder.
ACTIVITY_DIR ?= build/activity
ACTIVITY_RECORD ?= $(FLOW_DIR)/synth/registers.tsv

$(ACTIVITY_DIR)/files.f: design.json $(wildcard rtl/*.sv) $(wildcard tb/models/*) tb/im2c_tb.sv
	mkdir -p $(ACTIVITY_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@
	ls tb/models/* >> $@
	echo tb/im2c_tb.sv >> $@

activity_measure = python3 scripts/register_activity.py --vcd $(ACTIVITY_DIR)/workload.vcd --record $(1) \
	--log $(ACTIVITY_DIR)/workload.log --top im2c_tb.dut --clock clk_core=clk_core --clock pclk=pclk

register_activity: $(ACTIVITY_DIR)/files.f synth
	poppy sim -f $< --top im2c_tb --threads 2 -vcd $(ACTIVITY_DIR)/workload.vcd +vcd_arrays +test=workload \
		> $(ACTIVITY_DIR)/workload.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/workload.log; false)
	grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log
	$(call activity_measure,$(ACTIVITY_RECORD)) > $(ACTIVITY_DIR)/activity.txt
	cat $(ACTIVITY_DIR)/activity.txt

# a record that names a register the run does not have must fail
register_activity-negative: register_activity
	sed '$$a u_missing.bank[0]\tkept\tu_missing.bank[0]$$_DFF_P_\tQN\tinverted\t-' $(ACTIVITY_RECORD) \
		> $(ACTIVITY_DIR)/negative.tsv
	if $(call activity_measure,$(ACTIVITY_DIR)/negative.tsv) > $(ACTIVITY_DIR)/negative.txt 2>&1; then \
		echo "register_activity-negative: a missing register passed"; false; fi
	grep -q "u_missing.bank\[0\] is not in the VCD" $(ACTIVITY_DIR)/negative.txt
	echo "register_activity-negative: the missing register failed the measurement, as it must"

.PHONY: register_activity register_activity-negative
