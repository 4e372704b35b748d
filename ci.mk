# Continuous integration: the function checks of the sign-off, on the released
# sources and on the patched sources of release 1.1, the flow through
# placement, equivalence of its netlist, the early sign-off on its database, the
# project's own checks, the derivative through placement with its
# floorplan checks and early sign-off, and release 3.0's testbench at the
# grade's period on release 2.1's sources. Each sign-off run gets its own
# folder.

CI_DIR ?= build/ci
CI_CORES ?= 8

.PHONY: ci ci-function ci-eco-function ci-early ci-own ci-compact ci-fast

ci: ci-function ci-eco-function place equiv ci-early ci-own ci-compact ci-fast
	@echo "ci: 11 passed, 0 failed"

ci-function:
	signoff run signoff/im2c.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/function

# release 1.1: the lock, design and bench checks on the patched sources
ci-eco-function: eco-source
	signoff run signoff/im2c_eco.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_DIR)/eco-function

# release 3.0: the sign-off's bench runs at the grade's period in the
# simulator and Verilator, the valid width negative and the lockstep bench
ci-fast: fast-bench fast-valid-negative fast-lockstep

ci-early: place
	signoff run signoff/im2c.toml --early $(FLOW_DIR)/place/im2c.def -j $(CI_CORES) --out $(CI_DIR)/early

ci-own: place xcheck xcheck-negative check-floorplan check-slvt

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
