# Layout flow, on the flow scripts in $(FLOW_HOME)

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
# The grade picks the build folder and the settings (BUILD and LAYOUT_SETTINGS in the Makefile).
LAYOUT_WORK ?= $(PROJECT_DIR)/$(BUILD)/layout
LAYOUT_CONFIG ?= $(PROJECT_DIR)/$(LAYOUT_SETTINGS)
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/algedi_sdc_func.sdc
LAYOUT_CORES ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/algedi_sdc/base
FLOW_RESULTS := $(LAYOUT_RESULTS)

# The platform sets DONT_USE_CELLS with '=', so it is given on the command line.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  FUNC_SDC_FILE=$(LAYOUT_SDC) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route eco finish

# The flow is told to ignore the dates of the netlist and SDC, so a change to them, to the settings
# or to the scripts of the floorplan and placement clears every stage here.
PLACE_SCRIPTS := $(addprefix $(FLOW_DIR),floorplan.tcl pins.tcl tracks.tcl pdn.tcl pdn_post.tcl \
  layer_rc.tcl scan_swap.tcl place_post.tcl spares.tcl scan_stitch.tcl scan_enable.tcl scan_common.tcl)
CTS_SCRIPTS := $(addprefix $(FLOW_DIR),cts.tcl cts_post.tcl ir_hotspots.tcl clock_spread.tcl scan_order.tcl scan_common.tcl \
  repair.tcl)

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_SDC) $(LAYOUT_CONFIG) $(PLACE_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-9]_*
	cp $(SYNTH_NETLIST) $@
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) place

# The placed DEF is what the early sign-off run and the floorplan check read.
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	rm -f $@
	printf 'read_db %s\nwrite_def %s\n' $< $@ | $(PNR_EXE) -no_init
	test -s $@

place: $(LAYOUT_RESULTS)/3_place.def

# Stages after placement
# Each stage runs again when the one before it or its own script changes. The ECO stage turns the
# filled route into 5_route.odb, which the final stage takes as it stands.
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(LAYOUT_MAKE) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_MAKE) do-5_1_grt

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb $(FLOW_DIR)eco.tcl $(FLOW_DIR)extract.tcl $(FLOW_DIR)repair.tcl $(FLOW_DIR)pin_metal.tcl
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(FLOW_DIR)eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# The flow's own make is told to take 5_route as it stands, so it would not see a new one either:
# the final stage's results go first.
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb
	rm -f $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) -o $(LAYOUT_RESULTS)/5_route.odb -o $(LAYOUT_RESULTS)/5_route.sdc finish

cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_3_fillcell.odb
eco: $(LAYOUT_RESULTS)/5_route.odb
finish: $(LAYOUT_RESULTS)/6_final.odb

# Floorplan and scan check
CHECK_EXE ?= openroad
# The floorplan settings are the same in both grades, and flow/config.mk holds them.
CHECK_FLOORPLAN = LAYOUT_CONFIG=$(FLOW_DIR)config.mk $(CHECK_EXE) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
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
