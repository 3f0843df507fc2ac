TOP := algedi_sdc
FUNC_SDC := constraints/algedi_sdc_func.sdc
SHIFT_SDC := constraints/algedi_sdc_shift.sdc
SIGNOFF ?= signoff

# Speed grades
# One checkout builds both grades from the same RTL and constraints. The 1.1 GHz grade is built in build/,
# and the 1.2 GHz grade (GRADE=1200) in build/grade_1200 with its own period, closure settings and
# sign-off configuration. The functional constraints take CORE_CLK_PERIOD in ps, 909 when it is unset.
GRADE ?= 1100
ifeq ($(GRADE),1100)
BUILD := build
SIGNOFF_CONFIG := signoff/algedi_sdc.toml
OFFSET_CONFIG := signoff/algedi_sdc_offset.toml
DESIGN_JSON := design.json
LAYOUT_SETTINGS := flow/config_1100.mk
CORE_CLK_PERIOD_NS := 0.909
else ifeq ($(GRADE),1200)
BUILD := build/grade_1200
SIGNOFF_CONFIG := signoff/algedi_sdc_1200.toml
OFFSET_CONFIG := signoff/algedi_sdc_1200_offset.toml
DESIGN_JSON := design_1200.json
LAYOUT_SETTINGS := flow/config_1200.mk
CORE_CLK_PERIOD_NS := 0.833
export CORE_CLK_PERIOD := 833
# The typical load's window covers the same cycles, 1,100 to 8,800, as 1,000 to 8,000 ns do at 909 ps.
POWER_FROM_NS := 916
POWER_TO_NS := 7330
else
$(error GRADE is 1100 or 1200, not $(GRADE))
endif
export GRADE
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
CI_CHECKS ?= lock,design,bench,coverage,mutants

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# RTL files
# design.json lists them in compile order; until it exists every file in rtl/ is read.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json lists none and rtl/ is empty)
endif

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include flow/views.mk
include eco/eco.mk
include eco/eco_layout.mk
include scripts/correlation.mk

# Layout results
# The flow leaves its databases under FLOW_RESULTS. The sign-off tools read DEF, so the placed and
# the final database are written out as DEF and Verilog next to the other build results.
FLOW_RESULTS ?= $(BUILD)/layout/results/asap7/$(TOP)/base
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
PLACED_DEF := $(BUILD)/place/$(TOP).def
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
FINAL_DEF := $(BUILD)/final/$(TOP).def
# The hand-off views and the two-copy top read the final layout and do not make it.
VIEWS_FLOW_FILES := flow/views.mk flow/views.sdc flow/views_layout.tcl flow/views_sdc.tcl flow/abstract.tcl \
  flow/timing_model.tcl flow/compare_model.tcl flow/top_two_copies.tcl flow/top_two_copies_timing.tcl \
  flow/top_two_copies_flat.tcl
# Neither grade's layout reads the other grade's settings file.
GRADE_FLOW_FILES := $(if $(filter 1100,$(GRADE)),flow/config_1200.mk,flow/config_1100.mk)
FLOW_FILES ?= $(filter-out $(VIEWS_FLOW_FILES) $(GRADE_FLOW_FILES),$(shell find flow -type f 2>/dev/null | sort))
STAMPS := $(BUILD)/stamps
# The period joins the stamps' commands only where it is set, so the 1.1 GHz grade's stamps stay as they were.
PERIOD_STAMP := $(if $(CORE_CLK_PERIOD),CORE_CLK_PERIOD=$(CORE_CLK_PERIOD))

.PHONY: xcheck synth cells equiv equiv-synth equiv-placed model bench mutants early check-layout ci signoff project-checks clean FORCE

# Content stamps
# A stamp holds the command and the hash of every input of a stage. It is rewritten only when that
# text changes, so a stage runs again for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(PERIOD_STAMP) $(SYNTH_CMD) $(LIBERTY_SS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)

cells: $(SYNTH_NETLIST)
	@grep -E '^(cells|registers|area)' $(SYNTH_DIR)/results.txt

# Placement and the final layout
ifeq ($(wildcard flow/flow.mk),)
floorplan place finish check-floorplan:
	@echo "flow/flow.mk is missing, so there is no layout flow" >&2
	@exit 1
endif

$(STAMPS)/place.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_FILES),$(PERIOD_STAMP) $(PNR_CMD))

$(PLACED_DEF): $(STAMPS)/place.sha
	$(MAKE) place
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(PLACED_ODB) $@ $(PLACED_NETLIST) > $(@D)/export.tcl
	$(PNR_CMD) -log $(@D)/export.log $(@D)/export.tcl > /dev/null

$(PLACED_NETLIST): $(PLACED_DEF)

$(STAMPS)/final.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_FILES),$(PERIOD_STAMP) $(PNR_CMD))

$(FINAL_DEF): $(STAMPS)/final.sha
	$(MAKE) finish
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(FINAL_ODB) $@ $(@D)/$(TOP).v > $(@D)/export.tcl
	$(PNR_CMD) -log $(@D)/export.log $(@D)/export.tcl > /dev/null
	cp $(FINAL_GDS) $(@D)/$(TOP).gds

# Equivalence with the RTL
$(STAMPS)/equiv-synth.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(TOOL_FILES),$(EQUIV_SYNTH_CMD))

$(STAMPS)/equiv-synth.pass: $(STAMPS)/equiv-synth.sha
	$(EQUIV_SYNTH_CMD)
	@touch $@

$(STAMPS)/equiv-placed.sha: $(PLACED_NETLIST) FORCE
	$(call stamp,$(PLACED_NETLIST) $(RTL_FILES) $(TOOL_FILES),$(EQUIV_PLACED_CMD))

$(STAMPS)/equiv-placed.pass: $(STAMPS)/equiv-placed.sha
	$(EQUIV_PLACED_CMD)
	@touch $@

equiv-synth: $(STAMPS)/equiv-synth.pass
equiv-placed: $(STAMPS)/equiv-placed.pass
equiv: equiv-synth equiv-placed

# Sign-off
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# The whole sign-off run and every project check run even where one fails, and the target fails if
# any of them did. The scan flush, the Vt count and the four-state gate-level bench runs read the final netlist.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF)
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: sign-off run and project checks passed"; \
	else echo "signoff: a check failed" >&2; fi; \
	exit $$status

# The 1.2 GHz grade, from the same checkout into build/grade_1200
.PHONY: signoff-1200
signoff-1200:
	$(MAKE) GRADE=1200 signoff

project-checks: FINAL_NETLIST := $(BUILD)/final/$(TOP).v
project-checks:
	$(MAKE) $(PLACED_DEF)
	$(MAKE) checks SCAN_NETLIST=$(FINAL_NETLIST) VT_DESIGN=$(FINAL_NETLIST)
	$(MAKE) xcheck
	$(MAKE) bench-4state-rtl
	$(MAKE) bench-depth12
	$(MAKE) bench-4state-netlist bench-4state-bad-netlist BENCH_NETLIST=$(FINAL_NETLIST)
	$(MAKE) check-bump-offset
	$(MAKE) ir-offset
	$(MAKE) -j 5 views
	$(MAKE) -j 5 views-compare top-two-copies check-two-copies
	$(MAKE) -j 4 top-two-copies-flat
	$(MAKE) power-table
	$(MAKE) checks-bad
	$(MAKE) check-abstract check-abstract-bad
	$(MAKE) check-pins check-pins-bad

# Checks of the placed design
# The sign-off checks of macros and supply pins run on the placed layout in place of the final one.
# flow/flow.mk adds check-floorplan, which holds the placed design to the floorplan and scan targets.
check-layout: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only macros,grid -D layout=place --out $(BUILD)/signoff-layout

# Four-state reset check: no control output is unknown once reset has acted
xcheck:
	XCHECK_DIR=$(abspath $(BUILD)/xcheck) sh tools/sim/xcheck.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Continuous integration
ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff-ci
	$(MAKE) synth
	$(MAKE) equiv
	$(MAKE) check-layout
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-spares-placed
	$(MAKE) checks-bad
	$(MAKE) xcheck
	$(MAKE) bench-4state-ci bench-4state-bad
	$(MAKE) bench-depth12
	@echo "ci: 12 passed, 0 failed"

clean:
	rm -rf build/*
