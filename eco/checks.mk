# Own checks of the ECO layout and the patched sources. Each runs a released
# check on the ECO's files, given as variables, and none of them depends on a
# stage of the release flow, so that no check rebuilds release 1.0. A run on a
# kept copy of the ECO layout names it with ECO_CHECK_FLOW=FOLDER.

ECO_CHECK_FLOW ?= $(ECO_FLOW)
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_VIEWS_DIR ?= $(ECO_CHECK_FLOW)/views

include tools/eco_checks.mk

eco_final = $(ECO_CHECK_FLOW)/final

# The ECO stage leaves its key last, like the final stage.
eco_final_done = test -n "$(wildcard $(eco_final)/key.*)" \
	|| { echo "eco checks: $(eco_final) holds no key, the ECO stage has not finished"; exit 1; }

# the released targets, on the ECO layout; -o final keeps the release flow
# out, and -j 1 keeps each check's own steps in order, since a negative reads
# what its check wrote
eco_make_flags = --no-print-directory -k -j 1 -o final

# the patched sources in place of rtl/ and tb/
eco_sources = XCHECK_DESIGN=eco/design.json XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_BENCH=$(ECO_SRC)/tb \
	NLMS_LATENCY_DESIGN=eco/design.json NLMS_LATENCY_RTL=$(ECO_SRC)/rtl NLMS_LATENCY_BENCH=$(ECO_SRC)/tb

.PHONY: eco-checks eco-signoff eco-views eco-report-links eco-clock-report eco-clock-gate-report eco-xcheck \
	eco-check-floorplan eco-check-slvt eco-check-selftest eco-scan-shift eco-stitch-negative eco-nlms-latency \
	eco-views-checks eco-switch-sim eco-equiv eco-pin-table eco-pin-table-negative

# Every check runs, ECO_CHECK_JOBS of them side by side, each in folders of
# its own, and the target fails if one of them fails.
ECO_CHECK_JOBS ?= 4

eco-checks:
	$(MAKE) -k -j $(ECO_CHECK_JOBS) --no-print-directory eco-clock-report eco-clock-gate-report eco-xcheck eco-check-floorplan \
		eco-check-slvt eco-check-selftest eco-scan-shift eco-stitch-negative eco-nlms-latency eco-views-checks eco-switch-sim eco-equiv \
		eco-pin-table eco-pin-table-negative

# the sign-off of the ECO configuration, then the own checks; SIGNOFF_FLAGS
# takes --record or --release
eco-signoff: eco
	$(MAKE) --no-print-directory eco-views
	status=0; signoff run signoff/im2c_eco.toml -D flow=$(ECO_CHECK_FLOW) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# hand-off views of release 1.1
eco-views:
	@$(eco_final_done)
	$(MAKE) $(eco_make_flags) FLOW_DIR=$(ECO_CHECK_FLOW) VIEWS_DIR=$(ECO_VIEWS_DIR) views

# The clock reports write beside the database that they read, so they read
# the ECO layout through links in a folder of their own.
eco_reports = $(ECO_CHECK_DIR)/layout

eco-report-links:
	@$(eco_final_done)
	mkdir -p $(eco_reports)/final
	for file in im2c.odb im2c.def im2c.spef im2c.v; do \
		ln -sfn $(abspath $(eco_final))/$$file $(eco_reports)/final/$$file || exit 1; done

# insertion, skew and port registers, and the clock gate enables, by mode and corner
eco-clock-report: eco-report-links
	$(MAKE) $(eco_make_flags) FLOW_DIR=$(eco_reports) CLOCK_STAGE=final clock_report

eco-clock-gate-report: eco-report-links
	$(MAKE) $(eco_make_flags) FLOW_DIR=$(eco_reports) clock_gate_report

eco-xcheck: eco-source
	$(MAKE) $(eco_make_flags) XCHECK_DIR=$(ECO_CHECK_DIR)/xcheck $(eco_sources) xcheck xcheck-negative

# The floorplan of the ECO is the released one, and its routing layers are
# set by the ECO's own scripts.
eco_floorplan_inputs = CHECK_DEF=$(eco_final)/im2c.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/im2c.def \
	CHECK_FLOW_SCRIPTS=eco

eco-check-floorplan:
	@$(eco_final_done)
	$(eco_floorplan_inputs) $(call eco_layout_check,scripts/check_floorplan.tcl)

eco-check-slvt:
	@$(eco_final_done)
	CHECK_DEF=$(eco_final)/im2c.def $(call eco_layout_check,scripts/check_slvt.tcl)

# both checks on copies of the ECO layout with one fault each
eco-check-selftest:
	@$(eco_final_done)
	mkdir -p $(ECO_CHECK_DIR)/selftest
	CHECK_MODE=selftest CHECK_WORK=$(ECO_CHECK_DIR)/selftest $(eco_floorplan_inputs) \
		$(call eco_layout_check,scripts/check_floorplan.tcl)
	CHECK_MODE=selftest CHECK_WORK=$(ECO_CHECK_DIR)/selftest CHECK_DEF=$(eco_final)/im2c.def \
		$(call eco_layout_check,scripts/check_slvt.tcl)

# The stitch record gives each chain's length as "chain N LENGTH" and each
# new flop as "flop NAME after NEIGHBOUR on DOMAIN". The lengths are written
# in the form of the placement log, which the chain trace compares with the
# netlist. Any other line fails.
eco_stitch_lengths = $(ECO_CHECK_DIR)/scan/stitch_lengths.txt

# $(call eco_stitch_convert,RECORD,LENGTHS)
eco_stitch_convert = awk '$$1 == "chain" && NF == 3 && $$2 ~ /^[0-9]+$$/ && $$3 ~ /^[0-9]+$$/ \
		{ printf "scan chain %2d: %4d flops\n", $$2, $$3; next } \
	$$1 == "flop" && NF == 6 && $$3 == "after" && $$5 == "on" { flops++; next } \
	{ print "stitch record: unread line " NR ": " $$0 > "/dev/stderr"; bad = 1 } \
	END { printf "stitch record: %d new flops\n", flops > "/dev/stderr"; exit bad }' $(1) > $(2)

eco-scan-shift: eco-source
	@$(eco_final_done)
	mkdir -p $(ECO_CHECK_DIR)/scan
	$(call eco_stitch_convert,$(eco_final)/stitch.txt,$(eco_stitch_lengths))
	$(MAKE) $(eco_make_flags) SCAN_NETLIST=$(eco_final)/im2c.v SCAN_DIR=$(ECO_CHECK_DIR)/scan SCAN_STITCH_LOG=$(eco_stitch_lengths) \
		SCAN_BENCH=$(ECO_SRC)/tb scan_shift scan_shift-negative

# A record with chain 6 one flop longer must fail the trace on that chain,
# and a record with a line of another form must fail the conversion.
eco_stitch_negative = $(ECO_CHECK_DIR)/scan/stitch-negative

eco-stitch-negative:
	@$(eco_final_done)
	rm -rf $(eco_stitch_negative)
	mkdir -p $(eco_stitch_negative)
	awk '$$1 == "chain" && $$2 == 6 { $$3 = $$3 + 1 } { print }' $(eco_final)/stitch.txt > $(eco_stitch_negative)/longer.txt
	$(call eco_stitch_convert,$(eco_stitch_negative)/longer.txt,$(eco_stitch_negative)/longer_lengths.txt)
	if $(MAKE) $(eco_make_flags) SCAN_NETLIST=$(eco_final)/im2c.v SCAN_DIR=$(eco_stitch_negative) \
		SCAN_STITCH_LOG=$(eco_stitch_negative)/longer_lengths.txt SCAN_BENCH=$(ECO_SRC)/tb scan_shift \
		> $(eco_stitch_negative)/longer.log 2>&1; then echo "eco-stitch-negative: the longer chain 6 passed"; exit 1; fi
	grep '^chain  6: .* (differs)' $(eco_stitch_negative)/trace.log
	test "$$(grep -c '(differs)' $(eco_stitch_negative)/trace.log)" -eq 1
	sed '1a flop with a name but no neighbour' $(eco_final)/stitch.txt > $(eco_stitch_negative)/unread.txt
	if $(call eco_stitch_convert,$(eco_stitch_negative)/unread.txt,$(eco_stitch_negative)/unread_lengths.txt) \
		2> $(eco_stitch_negative)/unread.log; then echo "eco-stitch-negative: the unread line passed"; exit 1; fi
	grep 'unread line 2: flop with a name but no neighbour' $(eco_stitch_negative)/unread.log
	echo "eco-stitch-negative: the longer chain and the unread line failed, as they must"

eco-nlms-latency: eco-source
	$(MAKE) $(eco_make_flags) NLMS_LATENCY_DIR=$(ECO_CHECK_DIR)/nlms-latency $(eco_sources) nlms-latency nlms-latency-negative

# abstract pins and timing models of the views from the ECO layout
eco-views-checks:
	@$(eco_final_done)
	$(MAKE) $(eco_make_flags) FLOW_DIR=$(ECO_CHECK_FLOW) VIEWS_DIR=$(ECO_VIEWS_DIR) \
		check-lef-pins check-lef-pins-negative compare-views compare-views-negative

eco_switch_inputs = SWITCH_DIR=$(ECO_CHECK_DIR)/switchsim SWITCH_NETLIST=$(eco_final)/im2c.v \
	SWITCH_DEF=$(eco_final)/im2c.def SWITCH_SPEF=$(eco_final)/im2c.spef SWITCH_SPEF_DEF=$(eco_final)/im2c.def \
	SWITCH_BENCH=$(ECO_SRC)/tb

eco-switch-sim: eco-source
	@$(eco_final_done)
	$(MAKE) $(eco_make_flags) $(eco_switch_inputs) switch_sim switch_sim-negative clock_stages

# The routed ECO netlist against the patched RTL, straight, and by the two
# released proofs that chain through the patched synthesis netlist. The ECO
# keeps the released grouping of registers under clock gates of one enable,
# and the new synthesis groups some of them otherwise (the RX count snapshot
# u_status_cdc.hold_rx_count[9] sits under another gate of the same enable),
# so the layout proof takes the clock gates by their enables, as the proof
# against the RTL does. Each proof has its negative.
eco-equiv: eco-source
	@$(eco_final_done)
	$(MAKE) $(eco_make_flags) EQUIV_DIR=$(ECO_CHECK_DIR)/equiv EQUIV_DEF=$(eco_final)/im2c.def \
		EQUIV_SYNTH=$(ECO_CHECK_FLOW)/synth/im2c.v EQUIV_STAGES=$(ECO_CHECK_FLOW)/synth/stages \
		EQUIV_DESIGN=eco/design.json $(eco_equiv_settings) \
		equiv-layout-rtl equiv equiv-layout-rtl-negative equiv-negative

# The pin order table written from the ECO's routed DEF must equal the
# committed one, which names the run of its DEF. Both are compared with that
# name in the same place, so only the pins can differ.
eco_pin_dir = $(ECO_CHECK_DIR)/pins
eco_pin_label = RUN-OF-THE-DEF
eco_pin_committed_run = $(shell sed -n '1s/.* from the routed DEF of run \([^ ]*\)\.$$/\1/p' doc/pin_order.rst)

# $(call eco_pin_compare,DEF,NAME): the table from DEF into NAME.rst, compared with the committed one
eco_pin_compare = test -n "$(eco_pin_committed_run)" \
		|| { echo "eco-pin-table: doc/pin_order.rst names no run in its first line"; exit 1; }; \
	python3 scripts/pin_table.py --run $(eco_pin_label) $(1) $(eco_pin_dir)/$(2).rst && \
	sed 's/$(eco_pin_committed_run)/$(eco_pin_label)/g' doc/pin_order.rst > $(eco_pin_dir)/committed.rst && \
	diff $(eco_pin_dir)/committed.rst $(eco_pin_dir)/$(2).rst > $(eco_pin_dir)/$(2).diff

eco-pin-table:
	@$(eco_final_done)
	mkdir -p $(eco_pin_dir)
	$(call eco_pin_compare,$(eco_final)/im2c.def,eco) \
		|| { head -n 20 $(eco_pin_dir)/eco.diff; echo "eco-pin-table: the ECO's pin order differs"; exit 1; }
	echo "eco-pin-table: the pin order table from $(eco_final)/im2c.def equals doc/pin_order.rst (run $(eco_pin_committed_run))"

# The same comparison on a copy of the ECO's DEF with rx_in_i[1] moved 36 nm
# along the west edge must fail and show the moved pin.
eco-pin-table-negative:
	@$(eco_final_done)
	mkdir -p $(eco_pin_dir)
	awk 'BEGIN { done = 0 } /^    - rx_in_i\[1\] \+ NET/ { pin = 1 } \
		pin && match($$0, /\+ FIXED \( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), f, " "); \
			$$0 = substr($$0, 1, RSTART - 1) "+ FIXED ( " f[4] " " (f[5] - 36) " )" substr($$0, RSTART + RLENGTH); pin = 0; done = 1 } \
		{ print } END { exit !done }' $(eco_final)/im2c.def > $(eco_pin_dir)/moved.def
	if $(call eco_pin_compare,$(eco_pin_dir)/moved.def,moved); then \
		echo "eco-pin-table-negative: the moved pin passed"; exit 1; fi
	grep -F '``rx_in_i[1]``' $(eco_pin_dir)/moved.diff
	echo "eco-pin-table-negative: the table from the DEF with rx_in_i[1] moved differs, as it must"
