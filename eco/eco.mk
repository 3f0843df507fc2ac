# Metal-only ECO: the netlist half
# A change to the RTL is synthesized as the release was, and the difference to the released netlist is
# computed as patch logic in the functions of the layout's spare cells. ECO names the change, and its
# results go to ECO_DIR, under the grade's build folder.

ECO ?= test_change
ECO_PATCH ?= tests/cases/eco_$(ECO)/change.patch
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SOURCE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/rtl/,$(ECO_SOURCE_FILES))
ECO_RELEASED_NETLIST ?= $(BUILD)/final/$(TOP).v
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-rtl eco-synth eco-patch eco-netlist eco-patch-bad

# Changed RTL
$(ECO_DIR)/design.json: $(ECO_PATCH) $(DESIGN_JSON) $(ECO_SOURCE_FILES) eco/eco_rtl.py
	@mkdir -p $(@D)
	python3 eco/eco_rtl.py $(DESIGN_JSON) $(ECO_PATCH) $(ECO_DIR)

eco-rtl: $(ECO_DIR)/design.json

# Synthesis of the changed RTL, at the grade's period
$(ECO_NETLIST): $(ECO_DIR)/design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(ECO_SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "eco-synth: $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

eco-synth: $(ECO_NETLIST)

# Patch from the released netlist to the new synthesis
ECO_SCRIPTS := eco/eco_patch.py eco/design.py eco/netlist.py eco/proof.py
ECO_PATCH_CMD = python3 eco/eco_patch.py --released $(ECO_RELEASED_NETLIST) --new $(ECO_NETLIST) \
  --liberty "$(LIBERTY_EQUIV)" --map-command "$(ECO_MAP_CMD)"

$(ECO_DIR)/patch/patch.v: $(ECO_NETLIST) $(ECO_RELEASED_NETLIST) $(ECO_SCRIPTS) tools/eco_map.tcl
	@start=$$(date +%s); \
	$(ECO_PATCH_CMD) --out $(ECO_DIR)/patch; \
	status=$$?; echo "eco-patch: $$(( $$(date +%s) - start )) s"; exit $$status

eco-patch: $(ECO_DIR)/patch/patch.v

eco-netlist: eco-rtl eco-synth eco-patch

# Bad inputs: a patch whose first output is inverted fails its proof, and a released netlist cut short fails
# to read. Neither may leave a patch behind.
ECO_BAD := $(ECO_DIR)/bad

eco-patch-bad: $(ECO_NETLIST)
	mkdir -p $(ECO_BAD)
	$(ECO_PATCH_CMD) --out $(ECO_BAD)/inverted --corrupt tests/cases/eco_patch_inverted/corrupt.txt \
	  > $(ECO_BAD)/inverted.log 2>&1; test $$? -eq 1
	grep -q "FAIL: the patched released netlist is not proved equal to the new synthesis at 1 of [0-9]* compared \
	points, first register [^;]*; simulation shows a difference at register" $(ECO_BAD)/inverted.log
	test ! -e $(ECO_BAD)/inverted/patch.v
	head -n 200000 $(ECO_RELEASED_NETLIST) > $(ECO_BAD)/truncated.v
	python3 eco/eco_patch.py --released $(ECO_BAD)/truncated.v --new $(ECO_NETLIST) --liberty "$(LIBERTY_EQUIV)" \
	  --map-command "$(ECO_MAP_CMD)" --out $(ECO_BAD)/truncated > $(ECO_BAD)/truncated.log 2>&1; test $$? -eq 1
	grep -q "FAIL: $(ECO_BAD)/truncated.v: ends before endmodule" $(ECO_BAD)/truncated.log
	test ! -e $(ECO_BAD)/truncated/patch.v
	@echo "eco-patch-bad: both bad inputs stopped the stage"
