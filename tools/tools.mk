# Tool commands of the flow. The Makefile names only the steps.

ifeq ($(strip $(PLATFORM_DIR)),)
ifeq ($(strip $(FLOW_HOME)),)
$(error neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 platform is unknown)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
endif

SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)
LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -n 1)
TOOL_FILES := tools/tools.mk tools/synth.tcl tools/layout_stage.tcl

# $(call synthesize,OUT_DIR): netlist, register record and reports in OUT_DIR
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(PLATFORM_DIR) $(THREADS) > $(1)/synth.log 2>&1

# $(call layout,SCRIPT,STAGE_DIR[,MODE[,CORNER]]): one script of flow/, from the project's root
layout = FLOW_DIR=$(FLOW_DIR) STAGE=$(1) STAGE_DIR=$(2) MODE=$(3) CORNER=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) laypnr -exit tools/layout_stage.tcl > $(2)/$(1)$(if $(3),_$(3))$(if $(4),_$(4)).log 2>&1
