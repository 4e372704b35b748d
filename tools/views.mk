# Hand-off views from the final stage: abstract LEF, a Liberty model for each
# mode and corner, the routed netlist, SPEF and GDS, and the mode constraints.
# The layout tool reads the final database, and the other views are copies.

VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_CORNERS ?= SS FF

views_final := $(FLOW_DIR)/final
views_modes := func_A func_B shift
views_runs := $(foreach mode,$(views_modes),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
views_key := $(wildcard $(views_final)/key.*)
views_abstract := $(VIEWS_DIR)/im2c.lef $(foreach mode,$(views_modes),$(VIEWS_DIR)/im2c_$(mode).sdc \
	$(VIEWS_WORK)/im2c_$(mode).model.sdc)
views_models := $(foreach run,$(views_runs),$(VIEWS_DIR)/im2c_$(run).lib)
views_files := $(VIEWS_DIR)/im2c.lef $(views_models) $(addprefix $(VIEWS_DIR)/im2c.,v spef gds) \
	$(foreach mode,$(views_modes),$(VIEWS_DIR)/im2c_$(mode).sdc)

# mode and corner of a run name such as func_A_SS
views_corner = $(lastword $(subst _, ,$(1)))
views_mode = $(patsubst %_$(call views_corner,$(1)),%,$(1))

# The final stage leaves its key last, so without one its files are from a run
# that has not finished.
views_final_done = test -n "$(views_key)" || { echo "views: $(views_final) holds no key, the final stage has not finished"; exit 1; }

# $(call views_session,LOG): the layout tool's exit code, with the end of its log on a failure
views_session = || { tail -n 20 $(1); exit 1; }

.PHONY: views
views: $(views_files)
	ls -l $(views_files)

# a failed session leaves none of its files behind, so the next call runs it again
$(views_abstract) &: $(views_final)/im2c.odb $(views_key) $(SDC) flow/views.tcl $(TOOL_FILES)
	@$(views_final_done)
	rm -f $(views_abstract)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) $(call layout,views,$(VIEWS_WORK)) \
		$(call views_session,$(VIEWS_WORK)/views.log)
	grep '^views:' $(VIEWS_WORK)/views.log

# one mode and one corner a session
$(views_models): $(VIEWS_DIR)/im2c_%.lib: $(views_final)/im2c.odb $(views_final)/im2c.spef $(views_key) \
		$(filter %.model.sdc,$(views_abstract)) flow/views.tcl flow/setup.tcl $(TOOL_FILES)
	@$(views_final_done)
	rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) $(call layout,views,$(VIEWS_WORK),$(call views_mode,$*),$(call views_corner,$*)) \
		$(call views_session,$(VIEWS_WORK)/views_$*.log)
	test -s $@

$(addprefix $(VIEWS_DIR)/im2c.,v spef gds): $(VIEWS_DIR)/im2c.%: $(views_final)/im2c.% $(views_key)
	@$(views_final_done)
	mkdir -p $(VIEWS_DIR)
	cp $< $@.part
	mv $@.part $@

# Timing models against the flat routed block, by port group, in every mode
# at both corners. The flat block is timed under the sign-off constraints and
# again with each port budget as a plain delay on the source clock, and each
# model is timed in a top of its own under the same plain delays.
# The layout tool times all three, since it writes the models. OpenSTA differs
# from it on this block: it passes no rising edge through a clock gate held
# enabled (the registers behind the clock gates in shift), and it gives the
# gates of the clock switch the slew of their select and test inputs, held
# ones too. Its flat figures are kept beside the others and not judged.
COMPARE_DIR ?= $(VIEWS_DIR)/compare
COMPARE_TOLERANCE ?= 5.0
compare_runs := $(foreach run,$(views_runs),$(COMPARE_DIR)/plain_$(run).txt)

# $(call compare_step,STEP,RUN,DIR[,SETTINGS][,TIMER]): one session of scripts/compare_views.tcl
compare_step = COMPARE_STEP=$(1) MODE=$(call views_mode,$(2)) CORNER=$(call views_corner,$(2)) COMPARE_DIR=$(3) \
	COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DIR=$(views_final) VIEWS_DIR=$(VIEWS_DIR) $(4) \
	$(or $(5),laypnr) -threads $(THREADS) -exit -no_splash scripts/compare_views.tcl > $(3)/$(1)_$(2).log 2>&1

# $(call compare_log,STEP,RUN,DIR): the end of a failed session's log, without the kit's Liberty warnings
compare_log = { grep -v 'STA-1212' $(3)/$(1)_$(2).log | tail -n 5; exit 1; }

$(compare_runs): $(COMPARE_DIR)/plain_%.txt: $(views_final)/im2c.def $(views_final)/im2c.spef $(views_key) $(SDC) \
		scripts/compare_views.tcl
	@$(views_final_done)
	mkdir -p $(COMPARE_DIR)
	rm -f $@
	$(call compare_step,mode,$*,$(COMPARE_DIR)) || $(call compare_log,mode,$*,$(COMPARE_DIR))
	$(call compare_step,plain,$*,$(COMPARE_DIR)) || $(call compare_log,plain,$*,$(COMPARE_DIR))
	$(call compare_step,opensta,$*,$(COMPARE_DIR),,openroad) || $(call compare_log,opensta,$*,$(COMPARE_DIR))
	test -s $@ && test -s $(COMPARE_DIR)/opensta_$*.txt

.PHONY: compare-views compare-views-negative
compare-views: $(views_models) $(compare_runs) $(VIEWS_DIR)/im2c.lef $(VIEWS_DIR)/im2c.v
	status=0; for run in $(views_runs); do \
		mode=$${run%_*}; corner=$${run##*_}; \
		COMPARE_STEP=model MODE=$$mode CORNER=$$corner COMPARE_DIR=$(COMPARE_DIR) COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
			PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DIR=$(views_final) VIEWS_DIR=$(VIEWS_DIR) \
			laypnr -threads $(THREADS) -exit -no_splash scripts/compare_views.tcl > $(COMPARE_DIR)/model_$$run.log 2>&1 || status=1; \
		sed -n '/^group /,$$p' $(COMPARE_DIR)/model_$$run.log; \
		grep -q "^COMPARE PASS $$mode $$corner: " $(COMPARE_DIR)/model_$$run.log || { status=1; \
			grep -v 'STA-1212' $(COMPARE_DIR)/model_$$run.log | tail -n 3; }; \
	done; exit $$status

# Two models that are wrong on purpose must fail: the SS model of func_A with
# the setup and hold requirements of the TX reference inputs raised by three
# times the tolerance, which must fail on that group and on no group that the
# true model passes, and the FF model in place of the SS one.
COMPARE_NEGATIVE_RUN := func_A_SS
COMPARE_NEGATIVE_DIR := $(COMPARE_DIR)/negative
compare_negative_offset = $(shell awk 'BEGIN { print 3 * $(COMPARE_TOLERANCE) }')

# The true model's misses, to which the offset adds the two TX checks. Make
# expands a recipe after its prerequisites are made, so the count is read from
# this file's own run.
compare_negative_true := $(COMPARE_NEGATIVE_DIR)/true/model_$(COMPARE_NEGATIVE_RUN).log
compare_negative_fails = $(shell awk '/^[a-z_]+ +(setup|hold) .* MISS/ { count++ } END { print count + 2 }' \
	$(compare_negative_true))

# $(call compare_negative,NAME,MODEL,EXPECTED): the model step on MODEL must fail and print each line of EXPECTED
compare_negative = rm -rf $(COMPARE_NEGATIVE_DIR)/$(1); mkdir -p $(COMPARE_NEGATIVE_DIR)/$(1); \
	cp $(addprefix $(COMPARE_DIR)/,mode_$(COMPARE_NEGATIVE_RUN).txt plain_$(COMPARE_NEGATIVE_RUN).txt \
		opensta_$(COMPARE_NEGATIVE_RUN).txt top_$(COMPARE_NEGATIVE_RUN).sdc) \
		$(COMPARE_NEGATIVE_DIR)/$(1)/; \
	if $(call compare_step,model,$(COMPARE_NEGATIVE_RUN),$(COMPARE_NEGATIVE_DIR)/$(1),MODEL_LIB=$(2)); then \
		echo "compare-views-negative: $(1) passed"; exit 1; fi; \
	sed -n '/^group /,$$p' $(COMPARE_NEGATIVE_DIR)/$(1)/model_$(COMPARE_NEGATIVE_RUN).log; \
	for expected in $(3); do \
		grep -E -q "$$expected" $(COMPARE_NEGATIVE_DIR)/$(1)/model_$(COMPARE_NEGATIVE_RUN).log \
			|| { echo "compare-views-negative: $(1) failed without a line matching $$expected"; exit 1; }; done

$(compare_negative_true): $(VIEWS_DIR)/im2c_$(COMPARE_NEGATIVE_RUN).lib $(COMPARE_DIR)/plain_$(COMPARE_NEGATIVE_RUN).txt \
		$(VIEWS_DIR)/im2c.lef $(VIEWS_DIR)/im2c.v scripts/compare_views.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(COMPARE_DIR)/,mode_$(COMPARE_NEGATIVE_RUN).txt plain_$(COMPARE_NEGATIVE_RUN).txt \
		opensta_$(COMPARE_NEGATIVE_RUN).txt top_$(COMPARE_NEGATIVE_RUN).sdc) $(@D)/
	$(call compare_step,model,$(COMPARE_NEGATIVE_RUN),$(@D)) || true
	grep -E -q '^COMPARE (PASS|FAIL) ' $@ || { echo "compare-views-negative: the true model reached no verdict"; exit 1; }
	if grep -E -q '^tx +(setup|hold) .* MISS' $@; then \
		echo "compare-views-negative: the true model already misses on the TX group"; exit 1; fi

compare-views-negative: $(VIEWS_DIR)/im2c_$(COMPARE_NEGATIVE_RUN).lib $(VIEWS_DIR)/im2c_func_A_FF.lib \
		$(COMPARE_DIR)/plain_$(COMPARE_NEGATIVE_RUN).txt $(VIEWS_DIR)/im2c.lef $(VIEWS_DIR)/im2c.v \
		$(compare_negative_true)
	mkdir -p $(COMPARE_NEGATIVE_DIR)
	echo "compare-views-negative: the true model misses on $$(( $(compare_negative_fails) - 2 )) group checks"
	awk -v offset=$(compare_negative_offset) -v ports='^tx_' -f scripts/offset_model.awk $< \
		> $(COMPARE_NEGATIVE_DIR)/offset.lib 2> $(COMPARE_NEGATIVE_DIR)/offset.count
	cat $(COMPARE_NEGATIVE_DIR)/offset.count
	grep -q '^offset model: [1-9][0-9]* tables' $(COMPARE_NEGATIVE_DIR)/offset.count
	@$(call compare_negative,offset,$(COMPARE_NEGATIVE_DIR)/offset.lib,'^tx +setup .* MISS' '^tx +hold .* MISS' \
		'^COMPARE FAIL func_A SS: $(compare_negative_fails) of ')
	@$(call compare_negative,corner,$(VIEWS_DIR)/im2c_func_A_FF.lib,'^COMPARE FAIL func_A SS: ')
	echo "compare-views-negative: both wrong models failed, as they must"

# Pins of the abstract against the routed DEF. The negative run gives the
# check copies of the abstract with one pin moved by 36 nm, one pin on
# another layer, one pin taken out and one line that it cannot read, and
# then a file that does not exist. Each must fail.
LEF_CHECK_DIR ?= $(VIEWS_DIR)/lef_check
LEF_MOVED_PIN ?= rx_out_valid
LEF_LAYER_PIN ?= tx_valid
LEF_REMOVED_PIN ?= scan_out[3]

.PHONY: check-lef-pins check-lef-pins-negative
check-lef-pins: $(VIEWS_DIR)/im2c.lef
	tclsh scripts/check_lef_pins.tcl $(VIEWS_DIR)/im2c.lef $(views_final)/im2c.def

# $(call lef_negative,LEF,MESSAGE): the check must fail on LEF and print MESSAGE
lef_negative = if tclsh scripts/check_lef_pins.tcl $(1) $(views_final)/im2c.def > $(1).log 2>&1; then \
		echo "check-lef-pins-negative: $(1) passed"; cat $(1).log; false; fi; \
	grep -F -q '$(2)' $(1).log || { echo "check-lef-pins-negative: $(1) failed without '$(2)'"; cat $(1).log; false; }; \
	grep '^LEF PINS FAIL' $(1).log

check-lef-pins-negative: $(VIEWS_DIR)/im2c.lef
	rm -rf $(LEF_CHECK_DIR)
	mkdir -p $(LEF_CHECK_DIR)
	awk -v pin='$(LEF_MOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
		inside && $$1 == "RECT" && !done { $$3 = sprintf("%.3f", $$3 + 0.036); $$5 = sprintf("%.3f", $$5 + 0.036); done = 1 } \
		$$1 == "END" && $$2 == pin { inside = 0 } { print }' $< > $(LEF_CHECK_DIR)/moved.lef
	awk -v pin='$(LEF_LAYER_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
		inside && $$1 == "LAYER" && !done { $$2 = ($$2 == "M3" ? "M5" : "M3"); done = 1 } \
		$$1 == "END" && $$2 == pin { inside = 0 } { print }' $< > $(LEF_CHECK_DIR)/layer.lef
	awk -v pin='$(LEF_REMOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } !inside { print } \
		$$1 == "END" && $$2 == pin { inside = 0 }' $< > $(LEF_CHECK_DIR)/removed.lef
	awk '$$1 == "RECT" && !done { print "        POLYGON 0 0 1 0 1 1 ;"; done = 1 } { print }' $< > $(LEF_CHECK_DIR)/unparsed.lef
	for copy in moved layer removed unparsed; do \
		if cmp -s $< $(LEF_CHECK_DIR)/$$copy.lef; then echo "check-lef-pins-negative: $$copy.lef is unchanged"; exit 1; fi; done
	$(call lef_negative,$(LEF_CHECK_DIR)/moved.lef,pin $(LEF_MOVED_PIN): shapes in the abstract only)
	$(call lef_negative,$(LEF_CHECK_DIR)/layer.lef,pin $(LEF_LAYER_PIN): shapes in the abstract only)
	$(call lef_negative,$(LEF_CHECK_DIR)/removed.lef,pin $(LEF_REMOVED_PIN): in the DEF only)
	$(call lef_negative,$(LEF_CHECK_DIR)/unparsed.lef,unparsed line:         POLYGON 0 0 1 0 1 1 ;)
	$(call lef_negative,$(LEF_CHECK_DIR)/missing.lef,missing.lef is missing or empty)
	echo "check-lef-pins-negative: all five bad abstracts failed, as they must"
