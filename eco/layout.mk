# ECO 1.1 on the released routed database. The patched copy is synthesized
# with the released script, the cones of the registers whose next state
# changed are found by comparing that netlist with the released one, and the
# ECO stage copies them into the released database (build/flow/final) and
# writes the same files as the final stage into build/eco/flow/final.

ECO_FLOW := $(ECO_DIR)/flow
ECO_START := $(FLOW_DIR)/final
ECO_EDIT := $(ECO_FLOW)/edit/edit.tcl
ECO_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x64.lef)
ECO_LIBERTY = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz)

# the instances of the modules that the patch changes, whose endpoints are
# proved by SAT (the top's registers always are)
ECO_PROVED = $(or $(shell sed -n 's|^+++ b/rtl/im2c_\([a-z0-9_]*\)\.sv.*|u_\1.|p' $(ECO_PATCHES) /dev/null),none)

include tools/eco.mk

eco_synth_key = $(call content_key,$(wildcard $(ECO_SRC)/key.*) $(ECO_TOOL_FILES) $(TOOL_FILES))
eco_edit_key = $(call content_key,$(ECO_FLOW)/synth/im2c.v $(FLOW_DIR)/synth/im2c.v $(ECO_START)/im2c.v \
	scripts/eco_cones.py $(ECO_PATCHES))
eco_key = $(call content_key,$(ECO_EDIT) $(ECO_START)/im2c.odb eco/eco.tcl flow/setup.tcl flow/clock_cells.tcl \
	$(ECO_SRC)/constraints/im2c_flow.sdc $(ECO_TOOL_FILES) flow/stream_gds.py flow/picture.tcl)

.PHONY: eco eco-synth eco-edit
eco-synth: eco-source synth
	@$(MAKE) --no-print-directory $(ECO_FLOW)/synth/key.$(eco_synth_key)

eco-edit: eco-synth final
	@$(MAKE) --no-print-directory $(ECO_FLOW)/edit/key.$(eco_edit_key)

eco: eco-edit
	@$(MAKE) --no-print-directory $(ECO_FLOW)/final/key.$(eco_key)

$(ECO_FLOW)/synth/key.%:
	rm -rf $(ECO_FLOW)/synth
	mkdir -p $(ECO_FLOW)/synth
	$(call eco_synthesize,$(ECO_SRC),$(ECO_FLOW)/synth)
	touch $@

# the endpoints whose function changed and the cells to copy
$(ECO_FLOW)/edit/key.%:
	rm -rf $(ECO_FLOW)/edit
	mkdir -p $(ECO_FLOW)/edit
	python3 scripts/eco_cones.py --released $(FLOW_DIR)/synth/im2c.v --new $(ECO_FLOW)/synth/im2c.v \
		--layout $(ECO_START)/im2c.v --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --patterns 262144 \
		--work $(ECO_FLOW)/edit/proof --prove $(ECO_PROVED) \
		--out $(ECO_FLOW)/edit/edit.json --tcl $(ECO_EDIT) > $(ECO_FLOW)/edit/edit.log
	grep -v '^changed:' $(ECO_FLOW)/edit/edit.log
	touch $@

$(ECO_FLOW)/final/key.%:
	rm -rf $(ECO_FLOW)/final
	mkdir -p $(ECO_FLOW)/final
	$(call eco_layout,eco/eco.tcl,$(ECO_FLOW)/final) || { tail -n 20 $(ECO_FLOW)/final/eco.log; exit 1; }
	grep '^eco' $(ECO_FLOW)/final/eco.log
	$(call timing_reports,$(ECO_FLOW)/final)
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt PLATFORM_DIR=$(PLATFORM_DIR) \
		klayout -zz -r flow/stream_gds.py -rd def=$(ECO_FLOW)/final/im2c.def -rd gds=$(ECO_FLOW)/final/im2c.gds \
		> $(ECO_FLOW)/final/stream_gds.log 2>&1
	STAGE_DIR=$(ECO_FLOW)/final PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/picture.tcl > $(ECO_FLOW)/final/picture.log 2>&1
	touch $@

# The [frozen] table of the ECO's sign-off names every cell that the ECO
# stage moved or removed, so it is written from the stage's own lists.
# eco-frozen-check fails when the committed table no longer matches the
# ECO database.
ECO_FROZEN := signoff/im2c_eco_frozen.toml
eco_frozen = python3 scripts/eco_frozen.py --cells $(ECO_FLOW)/final/eco_cells.txt --edit $(ECO_FLOW)/edit/edit.json \
	--start '$$released/final/im2c.def' --start-def $(ECO_START)/im2c.def --final-def $(ECO_FLOW)/final/im2c.def --out $(1)

.PHONY: eco-frozen eco-frozen-check
eco-frozen: eco
	$(call eco_frozen,$(ECO_FROZEN))

eco-frozen-check: eco
	$(call eco_frozen,$(ECO_FLOW)/final/frozen.toml)
	diff $(ECO_FROZEN) $(ECO_FLOW)/final/frozen.toml || { echo "eco-frozen-check: $(ECO_FROZEN) does not match the ECO database; run make eco-frozen"; exit 1; }
