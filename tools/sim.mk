# Simulator commands of the project's own benches. The Makefile names only the targets.

XCHECK_DIR ?= build/xcheck

$(XCHECK_DIR)/files.f: design.json $(wildcard rtl/*.sv) $(wildcard tb/models/*) tb/im2c_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@
	ls tb/models/* >> $@
	echo tb/im2c_xcheck_tb.sv >> $@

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
