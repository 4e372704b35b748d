# Continuous integration: the function checks of the sign-off, on the released
# sources and on the patched sources of release 1.1, the flow through
# placement, equivalence of its netlist, the early sign-off on its database, the
# project's own checks, the derivative through placement with its
# floorplan checks and early sign-off, release 3.0's testbench and release
# 2.1's enable mutants at the grade's period on release 2.1's sources, and
# release 3.1's handshake reset test.
# Each sign-off run gets its own folder, and each step prints its run time.

CI_DIR ?= build/ci
CI_CORES ?= 8
CI_STEPS := ci-function ci-eco-function-and-mutants place equiv ci-early ci-own ci-compact ci-fast

.PHONY: ci ci-function ci-eco-function ci-eco-function-and-mutants ci-early ci-own ci-compact ci-fast

ci:
	@passed=0; for step in $(CI_STEPS); do start=$$(date +%s); \
		if ! $(MAKE) --no-print-directory $$step; then \
			echo "ci: $$step failed after $$(( $$(date +%s) - start )) s"; echo "ci: $$passed passed, 1 failed"; exit 1; fi; \
		echo "ci: $$step: run time $$(( $$(date +%s) - start )) s"; passed=$$(( passed + 1 )); done; \
	echo "ci: $$passed passed, 0 failed"

ci-function:
	signoff run signoff/im2c.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/function

# release 1.1: the lock, design and bench checks on the patched sources
ci-eco-function: eco-source
	signoff run signoff/im2c_eco.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_DIR)/eco-function

# The sign-off's bench of release 1.1 runs its builds and runs one after
# another on one core, so the grade's mutants take the other cores beside it.
# The patched sources are written first, so that neither rewrites them under
# the other.
CI_MUTANT_JOBS ?= $(shell echo $$(( $(CI_CORES) > 2 ? $(CI_CORES) - 1 : 1 )))
CI_SIDE_DIR = $(CI_DIR)/side

# $(call ci_side,NAME,TARGETS): one make in the background, its output in
# CI_SIDE_DIR/NAME.log with its run time and the processor time of its
# processes (user, then system)
ci_side = (start=$$(date +%s); $(MAKE) --no-print-directory $(2); status=$$?; \
	echo "ci: $(1): run time $$(( $$(date +%s) - start )) s, exit $$status, processor time:"; times; \
	exit $$status) > $(CI_SIDE_DIR)/$(1).log 2>&1

ci-eco-function-and-mutants: eco-source fast-source
	rm -rf $(CI_SIDE_DIR)
	mkdir -p $(CI_SIDE_DIR)
	$(call ci_side,ci-eco-function,ci-eco-function) & eco=$$!; \
	$(call ci_side,fast-mutants,FAST_MUTANT_JOBS=$(CI_MUTANT_JOBS) fast-mutants) & mutants=$$!; \
	wait $$eco; eco_status=$$?; wait $$mutants; mutants_status=$$?; \
	cat $(CI_SIDE_DIR)/ci-eco-function.log $(CI_SIDE_DIR)/fast-mutants.log; \
	test $$eco_status -eq 0 && test $$mutants_status -eq 0

# release 3.0: the sign-off's bench runs at the grade's period in the
# simulator and Verilator, the valid width negative and the lockstep bench;
# release 3.1: the handshake reset test with its negatives
ci-fast: fast-bench fast-valid-negative fast-lockstep fast31-reset-test

ci-early: place
	signoff run signoff/im2c.toml --early $(FLOW_DIR)/place/im2c.def -j $(CI_CORES) --out $(CI_DIR)/early

ci-own: place xcheck xcheck-negative check-floorplan check-slvt
	$(MAKE) --no-print-directory SYNC_STAGE=place sync-resolution-negative sync-resolution-unnamed-negative \
		sync-resolution-untimed-negative

# the derivative's placed database
ci-compact: compact-place
	$(MAKE) --no-print-directory COMPACT_FLOORPLAN_STAGE=place compact-check-floorplan compact-check-slvt
	signoff run signoff/im2c_compact.toml --early $(COMPACT_DIR)/place/im2c.def -D flow=$(COMPACT_DIR) \
		-j $(CI_CORES) --out $(CI_DIR)/compact-early

# own checks of the placed design
check-floorplan: place
	CHECK_DEF=$(FLOW_DIR)/place/im2c.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/im2c.def PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl

check-slvt: place
	CHECK_DEF=$(FLOW_DIR)/place/im2c.def PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -exit -no_init scripts/check_slvt.tcl

check-selftest: place
	CHECK_MODE=selftest CHECK_DEF=$(FLOW_DIR)/place/im2c.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/im2c.def \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl
	CHECK_MODE=selftest CHECK_DEF=$(FLOW_DIR)/place/im2c.def PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -threads 1 -exit -no_init scripts/check_slvt.tcl

.PHONY: check-floorplan check-slvt check-selftest

# release 1.0's floorplan picture and the integration notes' pin order, both
# from the routed DEF; RUN_NAME names the run that made it
.PHONY: unit_picture pin_table
unit_picture: $(FLOW_DIR)/final/im2c.def flow/unit_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/unit_picture.py -rd def=$(FLOW_DIR)/final/im2c.def \
		-rd png=doc/im2c_units.png -rd run=$(RUN_NAME)

pin_table: $(FLOW_DIR)/final/im2c.def scripts/pin_table.py
	python3 scripts/pin_table.py --run "$(RUN_NAME)" $(FLOW_DIR)/final/im2c.def doc/pin_order.rst
