# Simulator commands of the netlist benches. The cell models are made from the
# kit's Liberty files in the build folder at each run and never committed.

SCAN_NETLIST ?= build/flow/final/im2c.v
SCAN_DIR ?= build/scan
SCAN_THREADS ?= 2
# placement log of the run that made SCAN_NETLIST; when given, the traced
# lengths must match its stitching lines
SCAN_STITCH_LOG ?=
SCAN_BROKEN_CHAIN ?= 7
# bench folder; a patched copy of the sources names its own
SCAN_BENCH ?= tb

scan_models = python3 scripts/make_cell_models.py --netlist $(1) --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(SCAN_DIR)/cells.v

scan_trace = python3 scripts/scan_chains.py trace --netlist $(SCAN_NETLIST) --cells $(SCAN_DIR)/cells.v \
	--out $(SCAN_DIR)/chains.f $(if $(SCAN_STITCH_LOG),--stitch-log $(SCAN_STITCH_LOG)) > $(SCAN_DIR)/trace.log 2>&1 \
	&& cat $(SCAN_DIR)/trace.log || { cat $(SCAN_DIR)/trace.log; false; }

# $(call scan_files,NETLIST,LIST)
scan_files = printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_BENCH)/models/fakeram7_256x32.v $(SCAN_BENCH)/models/fakeram_256x64.v \
	$(1) $(SCAN_BENCH)/im2c_scan_tb.sv > $(2)

scan_sim = poppy sim -f $(1) -f $(SCAN_DIR)/chains.f --top im2c_scan_tb --threads $(SCAN_THREADS) > $(2) 2>&1

# shift a walking one and a pseudo-random sequence through every chain
scan_shift:
	mkdir -p $(SCAN_DIR)
	$(call scan_models,$(SCAN_NETLIST))
	$(scan_trace)
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR)/files.f)
	$(call scan_sim,$(SCAN_DIR)/files.f,$(SCAN_DIR)/scan_shift.log) || { grep -v '^FIGURE' $(SCAN_DIR)/scan_shift.log | tail -n 30; false; }
	grep '^PASS\|^FAIL\|^SUMMARY' $(SCAN_DIR)/scan_shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log
	grep '^SCAN' $(SCAN_DIR)/scan_shift.log

# the same run with one chain cut must fail on that chain alone
scan_shift-negative:
	rm -rf $(SCAN_DIR)/negative
	mkdir -p $(SCAN_DIR)/negative
	$(call scan_models,$(SCAN_NETLIST))
	$(scan_trace)
	python3 scripts/scan_chains.py break --chain $(SCAN_BROKEN_CHAIN) --netlist $(SCAN_NETLIST) \
		--cells $(SCAN_DIR)/cells.v --out $(SCAN_DIR)/negative/im2c.v
	$(call scan_files,$(SCAN_DIR)/negative/im2c.v,$(SCAN_DIR)/negative/files.f)
	if $(call scan_sim,$(SCAN_DIR)/negative/files.f,$(SCAN_DIR)/negative/scan_shift.log); then \
		echo "scan_shift-negative: the cut chain passed"; false; fi
	grep -q '^SCAN FAIL' $(SCAN_DIR)/negative/scan_shift.log
	grep '^FAIL chain_$(SCAN_BROKEN_CHAIN):' $(SCAN_DIR)/negative/scan_shift.log
	test "$$(grep -c '^FAIL chain_' $(SCAN_DIR)/negative/scan_shift.log)" -eq 1
	echo "scan_shift-negative: chain $(SCAN_BROKEN_CHAIN) failed alone, as it must"

.PHONY: scan_shift scan_shift-negative
