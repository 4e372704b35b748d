FLOW_DIR ?= build/flow
THREADS := 8

# a derivative's settings file (flow/setup.tcl); empty for release 1.0
FLOW_VARIANT ?=
export FLOW_VARIANT

include tools/tools.mk
include tools/views.mk

# A stage reruns only when the content of its inputs changes: each stage's key
# is a hash of its input files and the tool versions, and the stage leaves a
# file named after the key once it has finished.
content_key = $(shell (cat $(1); echo "$(SYNTH_VERSION) $(LAYOUT_VERSION)") | sha256sum | cut -c 1-16)

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl $(TOOL_FILES) $(FLOW_VARIANT)

synth_key = $(call content_key,$(RTL) $(SDC) $(TOOL_FILES))
floorplan_key = $(call content_key,$(FLOW_DIR)/synth/im2c.v $(SDC) $(FLOW_COMMON) \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl \
	flow/clock_cells.tcl)
place_key = $(call content_key,$(FLOW_DIR)/floorplan/im2c.odb $(SDC) $(FLOW_COMMON) \
	flow/place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/sync_pairs.tcl flow/timing_report.tcl flow/picture.tcl)
cts_key = $(call content_key,$(FLOW_DIR)/place/im2c.odb $(SDC) $(FLOW_COMMON) \
	flow/cts.tcl flow/clock_cells.tcl flow/sync_pairs.tcl flow/timing_report.tcl)
route_key = $(call content_key,$(FLOW_DIR)/cts/im2c.odb $(SDC) $(FLOW_COMMON) \
	flow/route.tcl flow/clock_cells.tcl flow/timing_report.tcl)
# the stage that the final views are written from: a derivative may fix its
# last violations on the routed database first
FINAL_FROM ?= route
export FINAL_FROM
route_eco_key = $(call content_key,$(FLOW_DIR)/route/im2c.odb $(SDC) $(FLOW_COMMON) \
	flow/route_eco.tcl flow/clock_cells.tcl flow/timing_report.tcl)
final_key = $(call content_key,$(FLOW_DIR)/$(FINAL_FROM)/im2c.odb $(FLOW_COMMON) \
	flow/final.tcl flow/stream_gds.py flow/picture.tcl)

# timing of a stage in the three modes at both corners
MODES := func_A func_B shift
CORNERS := SS FF
timing_reports = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(call layout,timing_report,$(1),$(mode),$(corner)) &&)) true

.PHONY: all synth floorplan place cts route route_eco final clock_report clock_gate_report clean-flow

all: final
	$(MAKE) --no-print-directory views

synth:
	@$(MAKE) --no-print-directory $(FLOW_DIR)/synth/key.$(synth_key)

floorplan: synth
	@$(MAKE) --no-print-directory $(FLOW_DIR)/floorplan/key.$(floorplan_key)

place: floorplan
	@$(MAKE) --no-print-directory $(FLOW_DIR)/place/key.$(place_key)

$(FLOW_DIR)/synth/key.%:
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth
	$(call synthesize,$(FLOW_DIR)/synth)
	touch $@

$(FLOW_DIR)/floorplan/key.%:
	rm -rf $(FLOW_DIR)/floorplan
	mkdir -p $(FLOW_DIR)/floorplan
	$(call layout,floorplan,$(FLOW_DIR)/floorplan)
	touch $@

$(FLOW_DIR)/place/key.%:
	rm -rf $(FLOW_DIR)/place
	mkdir -p $(FLOW_DIR)/place
	$(call layout,place,$(FLOW_DIR)/place)
	$(call layout,timing_report,$(FLOW_DIR)/place,func_A,SS)
	STAGE_DIR=$(FLOW_DIR)/place PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1
	touch $@

cts: place
	@$(MAKE) --no-print-directory $(FLOW_DIR)/cts/key.$(cts_key)

route: cts
	@$(MAKE) --no-print-directory $(FLOW_DIR)/route/key.$(route_key)

route_eco: route
	@$(MAKE) --no-print-directory $(FLOW_DIR)/route_eco/key.$(route_eco_key)

final: $(FINAL_FROM)
	@$(MAKE) --no-print-directory $(FLOW_DIR)/final/key.$(final_key)

$(FLOW_DIR)/cts/key.%:
	rm -rf $(FLOW_DIR)/cts
	mkdir -p $(FLOW_DIR)/cts
	$(call layout,cts,$(FLOW_DIR)/cts)
	$(call timing_reports,$(FLOW_DIR)/cts)
	touch $@

$(FLOW_DIR)/route/key.%:
	rm -rf $(FLOW_DIR)/route
	mkdir -p $(FLOW_DIR)/route
	$(call layout,route,$(FLOW_DIR)/route)
	$(call timing_reports,$(FLOW_DIR)/route)
	touch $@

$(FLOW_DIR)/route_eco/key.%:
	rm -rf $(FLOW_DIR)/route_eco
	mkdir -p $(FLOW_DIR)/route_eco
	$(call layout,route_eco,$(FLOW_DIR)/route_eco)
	$(call timing_reports,$(FLOW_DIR)/route_eco)
	touch $@

$(FLOW_DIR)/final/key.%:
	rm -rf $(FLOW_DIR)/final
	mkdir -p $(FLOW_DIR)/final
	$(call layout,final,$(FLOW_DIR)/final)
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt PLATFORM_DIR=$(PLATFORM_DIR) \
		klayout -zz -r flow/stream_gds.py -rd def=$(FLOW_DIR)/final/im2c.def -rd gds=$(FLOW_DIR)/final/im2c.gds \
		> $(FLOW_DIR)/final/stream_gds.log 2>&1
	STAGE_DIR=$(FLOW_DIR)/final PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1
	touch $@

# insertion delay and skew from the routed database (CLOCK_STAGE=cts: from the
# placed tree), one mode and one corner a run
CLOCK_STAGE ?= final
clock_report: $(CLOCK_STAGE)
	for mode in func_A func_B; do for corner in $(CORNERS); do \
		MODE=$$mode CORNER=$$corner STAGE=$(CLOCK_STAGE) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_splash scripts/clock_report.tcl > $(FLOW_DIR)/$(CLOCK_STAGE)/clock_report_$${mode}_$${corner}.log 2>&1 \
		|| { tail -n 5 $(FLOW_DIR)/$(CLOCK_STAGE)/clock_report_$${mode}_$${corner}.log; exit 1; }; \
		grep '^FIGURE' $(FLOW_DIR)/$(CLOCK_STAGE)/clock_report_$${mode}_$${corner}.log; done; done

# setup and hold of the clock gate enables on the routed database, by mode and corner
clock_gate_report: final
	for mode in func_A func_B; do for corner in $(CORNERS); do \
		$(call layout,clock_gate_report,$(FLOW_DIR)/final,$${mode},$${corner}) \
		|| { tail -n 5 $(FLOW_DIR)/final/clock_gate_report_$${mode}_$${corner}.log; exit 1; }; \
		grep '^FIGURE' $(FLOW_DIR)/final/clock_gate_report_$${mode}_$${corner}.log; done; done

# setup endpoints of one stage by unit and kind, under ENDPOINT_SLACK ps of
# slack (135.6 at 813.8 ps reads roughly what 678.2 ps would fail); the stage
# is read as it stands and never rebuilt
ENDPOINT_STAGE ?= place
ENDPOINT_MODE ?= func_A
ENDPOINT_CORNER ?= SS
ENDPOINT_SLACK ?= 0
endpoint_log = $(FLOW_DIR)/$(ENDPOINT_STAGE)/endpoint_report_$(ENDPOINT_MODE)_$(ENDPOINT_CORNER).log
.PHONY: endpoint_report
endpoint_report:
	@test -f $(FLOW_DIR)/$(ENDPOINT_STAGE)/im2c.odb || { echo "endpoint report: no database in $(FLOW_DIR)/$(ENDPOINT_STAGE)"; exit 1; }
	ENDPOINT_SLACK=$(ENDPOINT_SLACK) $(call layout,endpoint_report,$(FLOW_DIR)/$(ENDPOINT_STAGE),$(ENDPOINT_MODE),$(ENDPOINT_CORNER)) \
		|| { tail -n 5 $(endpoint_log); exit 1; }
	grep '^FIGURE' $(endpoint_log)

clean-flow:
	rm -rf $(FLOW_DIR)

# Mutant proofs of the timing loop. tests/cases/NAME.json edits a copy of the
# RTL, and the miter drives that copy and the timing loop of rtl/ from one
# shadow model and one detector strobe. A task that fails or ends without an
# answer fails the target that reads it.
TLL_PROOF_DIR ?= build/tll-proof

# $(call tll_proof_inputs,NAME): both loops, the miter and its tasks in TLL_PROOF_DIR/NAME
tll_proof_inputs = rm -rf $(TLL_PROOF_DIR)/$(1) && mkdir -p $(TLL_PROOF_DIR)/$(1) && \
	python3 scripts/edit_rtl.py tests/cases/$(1).json rtl $(TLL_PROOF_DIR)/$(1)/rtl && \
	sed 's/^module im2c_timing_loop (/module im2c_timing_loop_edited (/' $(TLL_PROOF_DIR)/$(1)/rtl/im2c_timing_loop.sv \
		> $(TLL_PROOF_DIR)/$(1)/timing_loop_edited.sv && \
	grep -q '^module im2c_timing_loop_edited (' $(TLL_PROOF_DIR)/$(1)/timing_loop_edited.sv && \
	cp rtl/im2c_timing_loop.sv $(TLL_PROOF_DIR)/$(1)/timing_loop.sv && \
	cp tests/cases/timing_loop_miter.sv tests/cases/timing_loop_miter.sby tests/cases/timing_loop_stages.ys \
		$(TLL_PROOF_DIR)/$(1)/

# $(call tll_proof_task,NAME,TASK): one task of the miter, its last line in TASK.result
tll_proof_task = (cd $(TLL_PROOF_DIR)/$(1) && timeout 3600 sby -f timing_loop_miter.sby $(2) > $(2).log 2>&1); \
	grep -h 'DONE (' $(TLL_PROOF_DIR)/$(1)/$(2).log | tail -n 1 > $(TLL_PROOF_DIR)/$(1)/$(2).result; \
	echo "$(1) $(2): $$(cat $(TLL_PROOF_DIR)/$(1)/$(2).result)"

# cfg_load taken as always high in the delay load (mutant 98) must prove
# equal. The induction assumes stage lemmas: the structural equivalence of
# the two loops must leave only the load, the sequence, the integrator and
# tll_delay unproved, and the lemmas task must prove the rest.
tll-load-proof:
	$(call tll_proof_inputs,tll_load_every_cycle)
	cd $(TLL_PROOF_DIR)/tll_load_every_cycle && yosys -q -l stages.log timing_loop_stages.ys > /dev/null 2>&1
	sed -n 's/^ *Unproven \$$equiv .*: \\\([a-z_]*\)_gold.*/\1/p' $(TLL_PROOF_DIR)/tll_load_every_cycle/stages.log \
		| sort -u > $(TLL_PROOF_DIR)/tll_load_every_cycle/stages.unproved
	grep -q 'unproven \$$equiv cells' $(TLL_PROOF_DIR)/tll_load_every_cycle/stages.log
	printf 'integrator\nload_delay\nsequence_stage\ntll_delay\n' | diff - $(TLL_PROOF_DIR)/tll_load_every_cycle/stages.unproved
	$(call tll_proof_task,tll_load_every_cycle,lemmas)
	$(call tll_proof_task,tll_load_every_cycle,proof)
	grep -q 'DONE (PASS' $(TLL_PROOF_DIR)/tll_load_every_cycle/lemmas.result
	grep -q 'DONE (PASS' $(TLL_PROOF_DIR)/tll_load_every_cycle/proof.result

# TLL_HOLD taken as always set, or cfg_load as never high, must each give a
# trace in which the delays differ, under the same stage lemmas, and the
# induction must not pass on them
tll-load-proof-negative:
	for name in tll_load_at_every_commit tll_load_never; do \
		$(call tll_proof_inputs,$$name) || exit 1; \
		$(call tll_proof_task,$$name,trace); \
		$(call tll_proof_task,$$name,proof); \
		grep -q 'DONE (FAIL' $(TLL_PROOF_DIR)/$$name/trace.result || exit 1; \
		grep -h -m 1 'Assert failed in im2c_timing_loop_miter' $(TLL_PROOF_DIR)/$$name/trace.log || exit 1; \
		grep -q 'DONE (' $(TLL_PROOF_DIR)/$$name/proof.result || exit 1; \
		! grep -q 'DONE (PASS' $(TLL_PROOF_DIR)/$$name/proof.result || exit 1; \
	done

.PHONY: tll-load-proof tll-load-proof-negative

include tools/sim.mk
include tools/netsim.mk
include tools/switchsim.mk
include tools/equiv.mk
include ci.mk
include eco/source.mk
include tools/eco_bench.mk
include eco/layout.mk
include eco/checks.mk
include compact/layout.mk
include compact/checks.mk
include compact_lp/source.mk
include compact_lp/function.mk
include compact_lp/checks.mk
include fast/source.mk
include fast/function.mk
include fast/layout.mk
include fast/checks.mk
include fast/synchronizers.mk
include fast/own_checks.mk
include fast31/release.mk

# rise and fall delay of every clk_core stage from the switch simulation's
# SDF, with the switch set as in func_A (gate a on, gate b off, test_mode low)
CLOCK_SIDES := --side u_clk_mux.u_gate_a.u_cell/ENA=1 --side u_clk_mux.u_gate_a.u_cell/SE=0 \
	--side u_clk_mux.u_branch_or.u_cell/B=1 --side u_clk_mux.u_core_test_mux.u_path0/B=1 \
	--side u_clk_mux.u_core_test_mux.u_cell/A=1 --side u_clk_mux.u_core_trim.u_stage/B=0
# clk_a's high and low phase in ps, against which the sinks' phases are read
CLOCK_HALF_PS ?= 407

.PHONY: clock_stages
clock_stages: $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/im2c_$(corner).sdf)
	for corner in $(SWITCH_CORNERS); do \
		python3 scripts/clock_stages.py $(SWITCH_DIR)/im2c_$$corner.sdf --corner $$corner --half $(CLOCK_HALF_PS) $(CLOCK_SIDES) \
		> $(SWITCH_DIR)/clock_stages_$$corner.txt || exit 1; \
		grep '^FIGURE' $(SWITCH_DIR)/clock_stages_$$corner.txt; done

# the whole sign-off on the final layout, then the project's own checks;
# SIGNOFF_FLAGS takes --record or --release
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: final
	$(MAKE) --no-print-directory views
	status=0; signoff run signoff/im2c.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory clock_report clock_gate_report xcheck xcheck-negative check-floorplan check-slvt equiv equiv-negative \
		scan_shift scan_shift-negative switch_sim switch_sim-negative clock_stages \
		nlms-latency nlms-latency-negative tll-load-proof tll-load-proof-negative \
		compare-views compare-views-negative check-lef-pins check-lef-pins-negative || status=1; \
	exit $$status
include compact_lp/layout.mk
