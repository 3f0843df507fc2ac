# Layout through detailed placement, on the flow scripts in $(FLOW_HOME)

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
LAYOUT_WORK ?= $(PROJECT_DIR)/build/layout
LAYOUT_CONFIG ?= $(FLOW_DIR)config.mk
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/algedi_sdc_func.sdc
LAYOUT_CORES ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/algedi_sdc/base

# The platform sets DONT_USE_CELLS with '=', so it is given on the command line.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place

# The flow is told to ignore the dates of the netlist and SDC, so a change to them or to the
# layout scripts clears every stage here.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_SDC) $(LAYOUT_CONFIG) $(wildcard $(FLOW_DIR)*.tcl)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-9]_*
	cp $(SYNTH_NETLIST) $@
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) floorplan

# The placed DEF is what the early sign-off run and the floorplan check read.
place: floorplan
	$(LAYOUT_MAKE) place
	rm -f $(LAYOUT_RESULTS)/3_place.def
	printf 'read_db %s\nwrite_def %s\n' $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.def | $(PNR_EXE) -no_init
	test -s $(LAYOUT_RESULTS)/3_place.def

# Floorplan and scan check
CHECK_EXE ?= openroad
CHECK_FLOORPLAN = LAYOUT_CONFIG=$(LAYOUT_CONFIG) $(CHECK_EXE) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
BAD_FLOORPLAN = $(PROJECT_DIR)/tests/cases/floorplan_bad/placed.def

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: place
	PLACED_DEF=$(LAYOUT_RESULTS)/3_place.def $(CHECK_FLOORPLAN)

# The check must reject a layout with a turned macro and a full M7 track grid.
check-floorplan-bad:
	mkdir -p $(LAYOUT_WORK)
	PLACED_DEF=$(BAD_FLOORPLAN) $(CHECK_FLOORPLAN) > $(LAYOUT_WORK)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep -q "is R0, not MY" $(LAYOUT_WORK)/check_floorplan_bad.log
	grep -q "M7 has no grid of two track patterns" $(LAYOUT_WORK)/check_floorplan_bad.log
