# Hand-off views from the final stage: abstract LEF, a Liberty model for each
# corner, the routed netlist, SPEF and GDS, and the mode constraints. The
# layout tool reads the final database, and the other views are copies.

VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_MODE ?= func_A
VIEWS_CORNERS ?= SS FF

views_final := $(FLOW_DIR)/final
views_modes := func_A func_B shift
views_key := $(wildcard $(views_final)/key.*)
views_abstract := $(VIEWS_DIR)/im2c.lef $(foreach mode,$(views_modes),$(VIEWS_DIR)/im2c_$(mode).sdc) \
	$(VIEWS_WORK)/im2c_$(VIEWS_MODE).model.sdc
views_files := $(VIEWS_DIR)/im2c.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/im2c_$(corner).lib) \
	$(addprefix $(VIEWS_DIR)/im2c.,v spef gds) $(foreach mode,$(views_modes),$(VIEWS_DIR)/im2c_$(mode).sdc)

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
	VIEWS_DIR=$(VIEWS_DIR) $(call layout,views,$(VIEWS_WORK),$(VIEWS_MODE)) \
		$(call views_session,$(VIEWS_WORK)/views_$(VIEWS_MODE).log)
	grep '^views:' $(VIEWS_WORK)/views_$(VIEWS_MODE).log

# one corner a session
$(VIEWS_DIR)/im2c_%.lib: $(views_final)/im2c.odb $(views_final)/im2c.spef $(views_key) \
		$(VIEWS_WORK)/im2c_$(VIEWS_MODE).model.sdc flow/views.tcl flow/setup.tcl $(TOOL_FILES)
	@$(views_final_done)
	rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) $(call layout,views,$(VIEWS_WORK),$(VIEWS_MODE),$*) \
		$(call views_session,$(VIEWS_WORK)/views_$(VIEWS_MODE)_$*.log)
	test -s $@

$(addprefix $(VIEWS_DIR)/im2c.,v spef gds): $(VIEWS_DIR)/im2c.%: $(views_final)/im2c.% $(views_key)
	@$(views_final_done)
	mkdir -p $(VIEWS_DIR)
	cp $< $@.part
	mv $@.part $@
