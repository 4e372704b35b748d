# Own checks of the derivative's layout (release 2.0). Its function is that
# of release 1.1, so the checks of the sources read the patched copy of the
# ECO, and the layout checks read the derivative's stages. None of them
# depends on a stage of a flow, so that no check rebuilds a layout. A run on
# another copy of the derivative's stages names it with
# COMPACT_CHECK_FLOW=FOLDER, and its views then go to COMPACT_VIEWS_DIR.
# A later release on the same outline runs them with its own sources,
# settings and pin table named by the variables below.

COMPACT_CHECK_FLOW ?= $(COMPACT_DIR)
COMPACT_CHECK_DIR ?= $(COMPACT_DIR)/checks
COMPACT_VIEWS_DIR ?= $(COMPACT_CHECK_FLOW)/views
COMPACT_SYNTH_DIR ?= $(COMPACT_CHECK_FLOW)/synth
# The derivative's netlist is a copy of the ECO's synthesis netlist, so the
# stages of that run guide the proof when the copy holds none.
COMPACT_SYNTH_STAGES ?= $(or $(wildcard $(COMPACT_SYNTH_DIR)/stages),$(ECO_FLOW)/synth/stages)
COMPACT_FLOW_SCRIPTS ?= flow
COMPACT_CHECK_VARIANT ?= $(COMPACT_VARIANT)
# the patched sources, the target that makes them, and their description
COMPACT_SOURCE ?= eco-source
COMPACT_SRC ?= $(ECO_SRC)
COMPACT_DESIGN ?= eco/design.json
# the pin table that the routed pins are held to, and the check's options
COMPACT_PIN_TABLE ?= doc/pin_order.rst
COMPACT_PIN_OPTIONS ?=
COMPACT_STITCH_LOG ?= $(COMPACT_CHECK_FLOW)/place/place.log
# the DEF that the floorplan and SLVT checks judge, and the one that their
# self-tests derive faults from
COMPACT_FLOORPLAN_STAGE ?= final
COMPACT_SELFTEST_STAGE ?= place

include tools/compact_checks.mk

compact_final = $(COMPACT_CHECK_FLOW)/final

# A stage leaves its key last, so without one its files are from a run that
# has not finished.
compact_done = test -n "$(wildcard $(COMPACT_CHECK_FLOW)/$(1)/key.*)" \
	|| { echo "compact checks: $(COMPACT_CHECK_FLOW)/$(1) holds no key, the stage has not finished"; exit 1; }

# the released targets, on the derivative's layout with its flow settings;
# -o final keeps the release flow out, and -j 1 keeps each check's own steps
# in order, since a negative reads what its check wrote
compact_make_flags = --no-print-directory -k -j 1 -o final FLOW_VARIANT=$(COMPACT_CHECK_VARIANT)

.PHONY: compact-checks compact-views compact-report-links compact-clock-report compact-clock-report-negative \
	compact-clock-gate-report compact-xcheck compact-check-floorplan compact-check-slvt compact-check-selftest \
	compact-scan-shift compact-stitch-negative compact-nlms-latency compact-views-checks compact-switch-sim \
	compact-equiv compact-pin-coordinates compact-pin-coordinates-negative compact-pin-table

# Every check runs, COMPACT_CHECK_JOBS of them side by side, each in folders
# of its own, and the target fails if one of them fails.
COMPACT_CHECK_JOBS ?= 4

compact-checks:
	$(MAKE) -k -j $(COMPACT_CHECK_JOBS) --no-print-directory compact-equiv compact-switch-sim compact-views-checks \
		compact-check-selftest compact-nlms-latency compact-scan-shift compact-stitch-negative compact-clock-report \
		compact-clock-report-negative compact-clock-gate-report compact-xcheck compact-check-floorplan \
		compact-check-slvt compact-pin-coordinates compact-pin-coordinates-negative

# hand-off views of the derivative
compact-views:
	@$(call compact_done,final)
	$(MAKE) $(compact_make_flags) FLOW_DIR=$(COMPACT_CHECK_FLOW) VIEWS_DIR=$(COMPACT_VIEWS_DIR) views

# The clock reports write beside the database that they read, so they read
# the derivative's layout through links in a folder of their own.
compact_reports = $(COMPACT_CHECK_DIR)/layout

compact-report-links:
	@$(call compact_done,final)
	mkdir -p $(compact_reports)/final
	for file in im2c.odb im2c.def im2c.spef im2c.v; do \
		ln -sfn $(abspath $(compact_final))/$$file $(compact_reports)/final/$$file || exit 1; done

# insertion at most 380 ps, skew at most 80 ps and port registers within
# 30 ps of their mean, in func_A and func_B at SS and FF; and the clock
# gate enables
compact-clock-report: compact-report-links
	$(MAKE) $(compact_make_flags) FLOW_DIR=$(compact_reports) CLOCK_STAGE=final clock_report

compact-clock-gate-report: compact-report-links
	$(MAKE) $(compact_make_flags) FLOW_DIR=$(compact_reports) clock_gate_report

# The report of func_A at SS with every limit at 1 ps must fail and name
# all three misses.
compact_clock_negative_log = $(COMPACT_CHECK_DIR)/clock-negative/clock_report_func_A_SS.log

compact-clock-report-negative: compact-report-links
	mkdir -p $(dir $(compact_clock_negative_log))
	if $(call compact_clock_report_limited,func_A,SS,$(compact_reports),$(compact_clock_negative_log)); then \
		echo "compact-clock-report-negative: the report passed with 1 ps limits"; exit 1; fi
	grep '^FIGURE func_A SS \(insertion_max\|skew\|port_spread\)_ps' $(compact_clock_negative_log)
	grep 'misses: insertion [0-9.]* ps over 1 ps; skew [0-9.]* ps over 1 ps; port registers [0-9.]* ps from their mean, over 1 ps' \
		$(compact_clock_negative_log)
	echo "compact-clock-report-negative: the report failed on insertion, skew and port registers, as it must"

# the patched sources of release 1.1 in place of rtl/ and tb/
compact_sources = XCHECK_DESIGN=$(COMPACT_DESIGN) XCHECK_RTL=$(COMPACT_SRC)/rtl XCHECK_BENCH=$(COMPACT_SRC)/tb \
	NLMS_LATENCY_DESIGN=$(COMPACT_DESIGN) NLMS_LATENCY_RTL=$(COMPACT_SRC)/rtl NLMS_LATENCY_BENCH=$(COMPACT_SRC)/tb

compact-xcheck: $(COMPACT_SOURCE)
	$(MAKE) $(compact_make_flags) XCHECK_DIR=$(COMPACT_CHECK_DIR)/xcheck $(compact_sources) xcheck xcheck-negative

compact-nlms-latency: $(COMPACT_SOURCE)
	$(MAKE) $(compact_make_flags) NLMS_LATENCY_DIR=$(COMPACT_CHECK_DIR)/nlms-latency $(compact_sources) \
		nlms-latency nlms-latency-negative

# The derivative's outline and regions: die area, one delay-line row with
# its clock pins on the lower end, the gap under the capture row, the north
# strip, and the west and east pins at release 1.0's coordinates. Its
# utilization is printed and not judged.
compact_floorplan_inputs = CHECK_VARIANT=compact CHECK_FLOORPLAN_DEF=$(COMPACT_CHECK_FLOW)/floorplan/im2c.def \
	CHECK_FLOW_SCRIPTS=$(COMPACT_FLOW_SCRIPTS)

compact-check-floorplan:
	@$(call compact_done,$(COMPACT_FLOORPLAN_STAGE))
	$(compact_floorplan_inputs) CHECK_DEF=$(COMPACT_CHECK_FLOW)/$(COMPACT_FLOORPLAN_STAGE)/im2c.def \
		$(call compact_layout_check,scripts/check_floorplan.tcl)

compact-check-slvt:
	@$(call compact_done,$(COMPACT_FLOORPLAN_STAGE))
	CHECK_DEF=$(COMPACT_CHECK_FLOW)/$(COMPACT_FLOORPLAN_STAGE)/im2c.def $(call compact_layout_check,scripts/check_slvt.tcl)

# both checks on copies of the derivative's layout with one fault each
compact-check-selftest:
	@$(call compact_done,$(COMPACT_SELFTEST_STAGE))
	mkdir -p $(COMPACT_CHECK_DIR)/selftest
	CHECK_MODE=selftest CHECK_WORK=$(COMPACT_CHECK_DIR)/selftest $(compact_floorplan_inputs) \
		CHECK_DEF=$(COMPACT_CHECK_FLOW)/$(COMPACT_SELFTEST_STAGE)/im2c.def \
		$(call compact_layout_check,scripts/check_floorplan.tcl)
	CHECK_MODE=selftest CHECK_WORK=$(COMPACT_CHECK_DIR)/selftest CHECK_DEF=$(COMPACT_CHECK_FLOW)/$(COMPACT_SELFTEST_STAGE)/im2c.def \
		$(call compact_layout_check,scripts/check_slvt.tcl)

# The chain lengths come from the stitching lines of the derivative's own
# placement log, and the trace compares them with the routed netlist.
compact_stitch_lengths = $(COMPACT_CHECK_DIR)/scan/stitch_lengths.txt

# $(call compact_stitch_lines,LOG,LENGTHS): the stitching lines of LOG, one for each of the 16 chains
compact_stitch_lines = grep '^scan chain ' $(1) > $(2) && test "$$(wc -l < $(2))" -eq 16 \
	|| { echo "compact checks: $(1) does not hold 16 stitching lines"; exit 1; }

compact-scan-shift: $(COMPACT_SOURCE)
	@$(call compact_done,final)
	mkdir -p $(COMPACT_CHECK_DIR)/scan
	$(call compact_stitch_lines,$(COMPACT_STITCH_LOG),$(compact_stitch_lengths))
	$(MAKE) $(compact_make_flags) SCAN_NETLIST=$(compact_final)/im2c.v SCAN_DIR=$(COMPACT_CHECK_DIR)/scan \
		SCAN_STITCH_LOG=$(compact_stitch_lengths) SCAN_BENCH=$(COMPACT_SRC)/tb scan_shift scan_shift-negative

# Lengths with chain 6 one flop longer must fail the trace on that chain
# alone, and lengths without chain 15 must fail it too.
compact_stitch_negative = $(COMPACT_CHECK_DIR)/scan/stitch-negative

# $(call compact_stitch_trace,LENGTHS,NAME): the scan shift with LENGTHS, which must fail, in its own folder
compact_stitch_trace = rm -rf $(compact_stitch_negative)/$(2) && mkdir -p $(compact_stitch_negative)/$(2) && \
	if $(MAKE) $(compact_make_flags) SCAN_NETLIST=$(compact_final)/im2c.v SCAN_DIR=$(compact_stitch_negative)/$(2) \
		SCAN_STITCH_LOG=$(1) SCAN_BENCH=$(COMPACT_SRC)/tb scan_shift > $(compact_stitch_negative)/$(2).log 2>&1; then \
		echo "compact-stitch-negative: the $(2) lengths passed"; exit 1; fi

compact-stitch-negative: $(COMPACT_SOURCE)
	@$(call compact_done,final)
	mkdir -p $(compact_stitch_negative)
	$(call compact_stitch_lines,$(COMPACT_STITCH_LOG),$(compact_stitch_negative)/lengths.txt)
	awk '$$1 == "scan" && $$2 == "chain" && $$3 == "6:" { $$4 = $$4 + 1 } { print }' $(compact_stitch_negative)/lengths.txt \
		> $(compact_stitch_negative)/longer.txt
	$(call compact_stitch_trace,$(compact_stitch_negative)/longer.txt,longer)
	grep '^chain  6: .* (differs)' $(compact_stitch_negative)/longer/trace.log
	test "$$(grep -c '(differs)' $(compact_stitch_negative)/longer/trace.log)" -eq 1
	grep -v '^scan chain 15:' $(compact_stitch_negative)/lengths.txt > $(compact_stitch_negative)/short.txt
	$(call compact_stitch_trace,$(compact_stitch_negative)/short.txt,short)
	grep 'lists chains \[0, .*, 14\], not 0 to 15' $(compact_stitch_negative)/short/trace.log
	echo "compact-stitch-negative: the longer chain 6 and the missing chain 15 failed, as they must"

# abstract pins and timing models of the views from the derivative's layout
compact-views-checks:
	@$(call compact_done,final)
	$(MAKE) $(compact_make_flags) FLOW_DIR=$(COMPACT_CHECK_FLOW) VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
		check-lef-pins check-lef-pins-negative compare-views compare-views-negative

compact_switch_inputs = SWITCH_DIR=$(COMPACT_CHECK_DIR)/switchsim SWITCH_NETLIST=$(compact_final)/im2c.v \
	SWITCH_DEF=$(compact_final)/im2c.def SWITCH_SPEF=$(compact_final)/im2c.spef SWITCH_SPEF_DEF=$(compact_final)/im2c.def \
	SWITCH_BENCH=$(COMPACT_SRC)/tb

compact-switch-sim: $(COMPACT_SOURCE)
	@$(call compact_done,final)
	$(MAKE) $(compact_make_flags) $(compact_switch_inputs) switch_sim switch_sim-negative clock_stages

# The routed netlist against the patched RTL, straight, and by the two
# proofs that chain through the derivative's synthesis netlist, each with
# its negative. The derivative is laid out from that netlist, as release
# 1.0 is from its own. The stages must come from the run that wrote that
# netlist.
compact-equiv: $(COMPACT_SOURCE)
	@$(call compact_done,final)
	cmp $(COMPACT_SYNTH_DIR)/im2c.v $(COMPACT_SYNTH_STAGES)/../im2c.v \
		|| { echo "compact-equiv: $(COMPACT_SYNTH_STAGES) is not of the netlist $(COMPACT_SYNTH_DIR)/im2c.v"; exit 1; }
	$(MAKE) $(compact_make_flags) EQUIV_DIR=$(COMPACT_CHECK_DIR)/equiv EQUIV_DEF=$(compact_final)/im2c.def \
		EQUIV_SYNTH=$(COMPACT_SYNTH_DIR)/im2c.v EQUIV_STAGES=$(COMPACT_SYNTH_STAGES) \
		EQUIV_DESIGN=$(COMPACT_DESIGN) $(compact_equiv_settings) \
		equiv-layout-rtl equiv equiv-layout-rtl-negative equiv-negative

# The west and east pins of the routed DEF at release 1.0's coordinates,
# as the committed pin table gives them (the east ones from the die edge),
# the north pins in its order at 1.44 um and the clock pins at 4.32 um, each
# group centred on its edge. With --all-edges in COMPACT_PIN_OPTIONS every
# pin is held to the table's coordinates, on a die of the table's size.
compact_pin_dir = $(COMPACT_CHECK_DIR)/pins
compact_pin_reference = $(COMPACT_PIN_TABLE)$(if $(COMPACT_PIN_OPTIONS), $(COMPACT_PIN_OPTIONS))

compact-pin-coordinates:
	@$(call compact_done,final)
	python3 scripts/check_pin_coordinates.py $(compact_final)/im2c.def $(compact_pin_reference)

# A copy of the routed DEF with tx_i[9] moved 36 nm along the west edge must
# fail on the west pins alone, naming that pin.
compact-pin-coordinates-negative:
	@$(call compact_done,final)
	mkdir -p $(compact_pin_dir)
	awk 'BEGIN { done = 0 } /^    - tx_i\[9\] \+ NET/ { pin = 1 } \
		pin && match($$0, /\+ FIXED \( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), f, " "); \
			$$0 = substr($$0, 1, RSTART - 1) "+ FIXED ( " f[4] " " (f[5] - 36) " )" substr($$0, RSTART + RLENGTH); pin = 0; done = 1 } \
		{ print } END { exit !done }' $(compact_final)/im2c.def > $(compact_pin_dir)/moved.def
	if python3 scripts/check_pin_coordinates.py $(compact_pin_dir)/moved.def $(compact_pin_reference) > $(compact_pin_dir)/moved.log; then \
		echo "compact-pin-coordinates-negative: the moved pin passed"; exit 1; fi
	grep -F 'FAIL west_coordinates: ``tx_i[9]``' $(compact_pin_dir)/moved.log
	test "$$(grep -c '^FAIL' $(compact_pin_dir)/moved.log)" -eq 1
	echo "compact-pin-coordinates-negative: the DEF with tx_i[9] moved failed on that pin alone, as it must"

# the derivative's pin table from its routed DEF; RUN_NAME names the run
# that made it
compact-pin-table:
	@$(call compact_done,final)
	python3 scripts/pin_table.py --run "$(RUN_NAME)" --target compact-pin-table $(compact_final)/im2c.def doc/pin_order_compact.rst
