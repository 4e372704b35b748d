# Tool commands of the ECO stage. eco/layout.mk names only the steps.

# $(call eco_synthesize,SOURCE_DIR,OUT_DIR[,FLOW_SDC]): the released synthesis
# script on a patched copy, run from that copy, so that it reads the copy's
# rtl/ and constraints/ (constraints/im2c_flow.sdc unless FLOW_SDC names
# another file of the copy)
eco_synthesize = cd $(1) && gatesyn --run-record $(abspath $(2))/run.json $(CURDIR)/tools/synth.tcl \
	$(abspath $(2)) $(PLATFORM_DIR) $(THREADS) $(3) > $(abspath $(2))/synth.log 2>&1

# $(call eco_layout,SCRIPT,STAGE_DIR): a script of eco/, from the project's root
eco_layout = FLOW_DIR=$(FLOW_DIR) STAGE_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	ECO_START=$(ECO_START) ECO_SDC=$(ECO_SRC)/constraints/im2c_flow.sdc ECO_EDIT=$(ECO_EDIT) \
	ECO_SCRIPT=$(1) laypnr -exit tools/eco_stage.tcl > $(2)/$(notdir $(basename $(1))).log 2>&1

ECO_TOOL_FILES := tools/eco.mk tools/eco_stage.tcl tools/synth.tcl
