# Hand-off views of the routed block, and the checks of abutted copies

VIEWS_DIR := $(BUILD)/views
VIEWS_FINAL := $(BUILD)/final
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
# Timing models: the functional mode at every corner, shift at the two that bound it
VIEWS_MODEL_CORNERS_func := SS TT FF
VIEWS_MODEL_CORNERS_shift := SS FF
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_MODEL_CORNERS_$(mode))))
VIEWS_DEF := $(VIEWS_DIR)/layout/$(TOP).def
VIEWS_SPEF = $(VIEWS_DIR)/spef/$(TOP)_$(1).spef
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_NLDM := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_OPENROAD ?= openroad -no_splash -no_init -threads 1 -exit
VIEWS_STA ?= sta -no_splash -exit
VIEWS_SCRIPTS := flow/views_layout.tcl

# Each session of the router takes one thread, so that make -j 4 runs four. A target-specific thread
# count would pass down to the final layout's stamp, which records the router's command line.
VIEWS_PNR_CMD = $(subst -threads $(TOOL_THREADS),-threads 1,$(PNR_CMD))

.PHONY: views views-sdc views-spef views-lef views-lib views-compare check-model-margin-bad \
        check-m7-abstract check-m7-abstract-bad check-bump-offset check-bump-offset-bad ir-offset

views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v views-sdc views-spef views-lef views-lib

# Final layout
# The views start from one copy of the exported layout, so a layout rebuilt meanwhile cannot mix two.
$(VIEWS_DEF) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds &: $(VIEWS_FINAL)/$(TOP).def
	mkdir -p $(VIEWS_DIR)/layout
	cp $(VIEWS_FINAL)/$(TOP).def $(VIEWS_DEF)
	cp $(VIEWS_FINAL)/$(TOP).v $(VIEWS_FINAL)/$(TOP).gds $(VIEWS_DIR)/
	cmp $(VIEWS_FINAL)/$(TOP).def $(VIEWS_DEF)
	cmp $(VIEWS_FINAL)/$(TOP).v $(VIEWS_DIR)/$(TOP).v

# Libraries of a corner
# The clock gate's clock arc is conditional on ENA and SE. The timer passes no edge through a gate whose
# ENA is tied, and its registers go untimed, so the views read a copy of the sequential cells without
# the condition, as sign-off times them.
views_libs = $(foreach vt,LVT SLVT,$(VIEWS_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach kind,SIMPLE AO OA,$(VIEWS_NLDM)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(VIEWS_NLDM)/fakeram_256x128.lib $(VIEWS_NLDM)/fakeram7_64x256.lib

$(VIEWS_DIR)/liberty/%.lib: $(VIEWS_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Parasitics
# ASAP7 has one set of extraction rules, so the one extraction that sign-off also makes serves every corner.
$(VIEWS_DIR)/spef/$(TOP).spef: $(VIEWS_DEF) flow/extract.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(VIEWS_PLATFORM) RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules DEF=$< SPEF=$@ \
	  $(VIEWS_OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }

$(VIEWS_DIR)/spef/$(TOP)_%.spef: $(VIEWS_DIR)/spef/$(TOP).spef
	ln -f $< $@

views-spef: $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF,$(corner)))

# Constraints of each mode as the layout is timed at each corner, with the clock arrival at the
# registers that their port budgets count from
define views_sdc_rule
$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2)_arrival.tsv &: constraints/$(TOP)_$(1).sdc \
    $(VIEWS_DEF) $(call VIEWS_SPEF,$(2)) flow/views_sdc.tcl $(VIEWS_SCRIPTS) $(call views_libs,$(2))
	mkdir -p $(VIEWS_DIR)/sdc
	VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(call VIEWS_SPEF,$(2)) \
	  VIEWS_SDC=$$< VIEWS_SDC_OUT=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc VIEWS_ARRIVAL_OUT=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2)_arrival.tsv \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

views-sdc: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/$(TOP)_$(mode)_$(corner).sdc \
  $(VIEWS_DIR)/sdc/$(TOP)_$(mode)_$(corner)_arrival.tsv))

# LEF abstract
$(VIEWS_DIR)/lef/$(TOP).lef: $(VIEWS_DEF) flow/abstract.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(@D)
	VIEWS_DEF=$< VIEWS_LEF=$@ $(VIEWS_PNR_CMD) flow/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -5 $(@D)/abstract.log; exit 1; }

views-lef: check-m7-abstract

check-m7-abstract: $(VIEWS_DIR)/lef/$(TOP).lef
	python3 scripts/check_m7_reservation.py --abstract $<

# The check must reject an abstract whose M7 obstruction runs across a reserved track.
check-m7-abstract-bad:
	mkdir -p $(VIEWS_DIR)
	python3 scripts/check_m7_reservation.py --abstract tests/cases/m7_abstract_blocked/abstract.lef \
	  > $(VIEWS_DIR)/m7_abstract_bad.log 2>&1; test $$? -eq 1
	grep -q "obstruction: M7 shape x 0.960 to 1.248 um on the reserved track at 1.104 um" $(VIEWS_DIR)/m7_abstract_bad.log
	! grep -q "pin bus_in" $(VIEWS_DIR)/m7_abstract_bad.log

# Liberty models, one session a mode and corner
# The mode's constraints through flow/views.sdc, which keeps the clock ports free of a driving cell.
# The router writes the raw model, and the margins below make the one that is handed over.
define views_lib_rule
$(VIEWS_DIR)/lib/raw/$(TOP)_$(1)_$(2).lib: $(VIEWS_DEF) $(call VIEWS_SPEF,$(2)) flow/views.sdc constraints/$(TOP)_$(1).sdc \
    flow/timing_model.tcl $(VIEWS_SCRIPTS) $(call views_libs,$(2))
	mkdir -p $$(@D)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_SPEF=$(call VIEWS_SPEF,$(2)) VIEWS_SDC=flow/views.sdc VIEWS_LIB_OUT=$$@ \
	  $$(VIEWS_PNR_CMD) flow/timing_model.tcl > $$(@:.lib=.log) 2>&1 || { tail -5 $$(@:.lib=.log); exit 1; }
endef
$(foreach model,$(VIEWS_MODELS),$(eval $(call views_lib_rule,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

views-lib: $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/lib/$(TOP)_$(model).lib $(VIEWS_DIR)/compare/check_$(model).txt)

# Models against the block's own timing, outside the views
# The block is timed by OpenROAD, as sign-off times it, and the model in a wrapper by OpenSTA, on every
# port that has an arc in the model. The models are characterized with an ideal ramp at each input,
# while the block and a top drive it through a cell into the block's wires, so a model can ask for
# less setup or hold than the block (runs/views.rst). Each arc that the raw model leaves short gets
# the shortfall as a margin, and the model with the margins must then be short on none.
define views_compare_rule
$(VIEWS_DIR)/compare/arcs_$(1)_$(2).tsv: $(VIEWS_DIR)/lib/raw/$(TOP)_$(1)_$(2).lib scripts/model_margin.py
	mkdir -p $$(@D)
	python3 scripts/model_margin.py arcs $$< --out $$@

$(VIEWS_DIR)/compare/block_$(1)_$(2).tsv: $(VIEWS_DEF) $(call VIEWS_SPEF,$(2)) flow/views.sdc constraints/$(TOP)_$(1).sdc \
    flow/compare_model.tcl $(VIEWS_SCRIPTS) $(call views_libs,$(2)) $(VIEWS_DIR)/compare/arcs_$(1)_$(2).tsv
	mkdir -p $$(@D)
	VIEWS_SIDE=block VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_SPEF=$(call VIEWS_SPEF,$(2)) VIEWS_SDC=flow/views.sdc VIEWS_ARCS=$(VIEWS_DIR)/compare/arcs_$(1)_$(2).tsv \
	  VIEWS_BLOCK_TABLE=$$@ VIEWS_COMPARE_DIR=$$(@D) \
	  $(VIEWS_OPENROAD) flow/compare_model.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }

$(VIEWS_DIR)/compare/raw/compare_$(1)_$(2).tsv: $(VIEWS_DIR)/compare/block_$(1)_$(2).tsv $(VIEWS_DIR)/lib/raw/$(TOP)_$(1)_$(2).lib \
    $(VIEWS_DIR)/$(TOP).v flow/compare_model.tcl
	mkdir -p $$(@D)
	VIEWS_SIDE=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" \
	  VIEWS_LIB_OUT=$(VIEWS_DIR)/lib/raw/$(TOP)_$(1)_$(2).lib VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEWS_ARCS=$(VIEWS_DIR)/compare/arcs_$(1)_$(2).tsv VIEWS_BLOCK_TABLE=$$< VIEWS_COMPARE_DIR=$$(@D) \
	  $(VIEWS_STA) flow/compare_model.tcl > $$(@D)/model_$(1)_$(2).log 2>&1 || { tail -5 $$(@D)/model_$(1)_$(2).log; exit 1; }

$(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/lib/raw/$(TOP)_$(1)_$(2).lib $(VIEWS_DIR)/compare/raw/compare_$(1)_$(2).tsv \
    scripts/model_margin.py
	python3 scripts/model_margin.py apply $$(word 1,$$^) $$(word 2,$$^) $$@

$(VIEWS_DIR)/compare/compare_$(1)_$(2).tsv: $(VIEWS_DIR)/compare/block_$(1)_$(2).tsv $(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib \
    $(VIEWS_DIR)/$(TOP).v flow/compare_model.tcl
	VIEWS_SIDE=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" \
	  VIEWS_LIB_OUT=$(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEWS_ARCS=$(VIEWS_DIR)/compare/arcs_$(1)_$(2).tsv VIEWS_BLOCK_TABLE=$$< VIEWS_COMPARE_DIR=$$(@D) \
	  $(VIEWS_STA) flow/compare_model.tcl > $$(@D)/model_$(1)_$(2).log 2>&1 || { tail -5 $$(@D)/model_$(1)_$(2).log; exit 1; }

$(VIEWS_DIR)/compare/check_$(1)_$(2).txt: $(VIEWS_DIR)/compare/compare_$(1)_$(2).tsv scripts/model_margin.py
	python3 scripts/model_margin.py check $$< > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach model,$(VIEWS_MODELS),$(eval $(call views_compare_rule,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

views-compare: $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/compare/check_$(model).txt)
	cat $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/compare/summary_$(model).txt)
	cat $^

# The check must reject a model that asks for less hold than the block on one bit.
check-model-margin-bad:
	mkdir -p $(VIEWS_DIR)
	python3 scripts/model_margin.py check tests/cases/model_hold_short/compare.tsv > $(VIEWS_DIR)/model_margin_bad.log 2>&1; test $$? -eq 1
	grep -q "optimistic: func SS l2_fill_data\[32\] hold model 201.1 block 209.4 ps (8.3 ps)" $(VIEWS_DIR)/model_margin_bad.log
	grep -q "model check: FAIL, 1 of 4 arcs optimistic" $(VIEWS_DIR)/model_margin_bad.log

# Bumps of abutted copies
# Copies step by 300.096 um in x, which moves the bumps 0.096 um a copy: 0.48 um over a row of six and
# 2.208 um over all 24 in one row, either way. In y they step by 200 um, four bump pitches.
check-bump-offset: $(VIEWS_FINAL)/$(TOP).def
	python3 scripts/check_bump_offset.py $< --offset 0.48 --offset -0.48 --offset 2.208 --offset -2.208

# The check must reject a die that cuts the east pads short.
check-bump-offset-bad:
	mkdir -p $(VIEWS_DIR)
	python3 scripts/check_bump_offset.py tests/cases/bump_offset_edge/final.def > $(VIEWS_DIR)/bump_offset_bad.log 2>&1; test $$? -eq 1
	test "$$(grep -c 'offset (+0.000, +0.000) um: .* reaches 0.376 um past the die' $(VIEWS_DIR)/bump_offset_bad.log)" -eq 2
	! grep -q "whole M9 strap\|pin of V" $(VIEWS_DIR)/bump_offset_bad.log

# Static IR drop with the bumps moved by the largest offset, and the same run with them in place
ir-offset: $(VIEWS_FINAL)/$(TOP).def
	$(SIGNOFF) run $(OFFSET_CONFIG) --only ir -j 2 --out $(BUILD)/offset/ir
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only ir -j 2 --out $(BUILD)/offset/ir_base

# A top of two copies
# Copy b stands one step of the stepping rule east of copy a: 300.096 um, the multiple of 0.192 um
# nearest to 300 um. The top is built from the views alone: the abstract, the models, the constraints
# and the clock arrivals that their budgets count from.
TWO_COPIES_DIR := $(BUILD)/top2
TWO_COPIES_STEP_X := 300.096
TWO_COPIES_STEP_Y := 0
TWO_COPIES_MODELS := func_SS func_FF shift_SS shift_FF

.PHONY: top-two-copies check-two-copies check-two-copies-bad top-two-copies-flat check-two-copies-flat-bad

$(TWO_COPIES_DIR)/two_copies.v $(TWO_COPIES_DIR)/two_copies.def &: $(VIEWS_DIR)/lef/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
    flow/top_two_copies.tcl
	mkdir -p $(TWO_COPIES_DIR)
	VIEWS_LEF=$< VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v TWO_COPIES_NETLIST=$(TWO_COPIES_DIR)/two_copies.v \
	  TWO_COPIES_DEF=$(TWO_COPIES_DIR)/two_copies.def TWO_COPIES_STEP_X=$(TWO_COPIES_STEP_X) TWO_COPIES_STEP_Y=$(TWO_COPIES_STEP_Y) \
	  $(VIEWS_OPENROAD) flow/top_two_copies.tcl > $(TWO_COPIES_DIR)/two_copies.log 2>&1 \
	  || { tail -5 $(TWO_COPIES_DIR)/two_copies.log; exit 1; }

# Timing, one session a mode and corner
# The data inputs' BUFx2 driver is the only cell the top needs from the corner's libraries.
define two_copies_timing_rule
$(TWO_COPIES_DIR)/timing_$(1)_$(2).tsv: $(TWO_COPIES_DIR)/two_copies.v $(VIEWS_DIR)/lef/$(TOP).lef \
    $(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2)_arrival.tsv \
    flow/top_two_copies_timing.tcl
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS=$(VIEWS_NLDM)/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_220122.lib.gz \
	  VIEWS_LEF=$(VIEWS_DIR)/lef/$(TOP).lef TWO_COPIES_NETLIST=$(TWO_COPIES_DIR)/two_copies.v \
	  TWO_COPIES_MODEL=$(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib TWO_COPIES_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc \
	  TWO_COPIES_ARRIVAL=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2)_arrival.tsv TWO_COPIES_REPORT=$$@ \
	  $(VIEWS_OPENROAD) flow/top_two_copies_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
endef
$(foreach model,$(TWO_COPIES_MODELS),$(eval $(call two_copies_timing_rule,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

top-two-copies: $(foreach model,$(TWO_COPIES_MODELS),$(TWO_COPIES_DIR)/timing_$(model).tsv)
	cat $^

# The same top timed flat from the block's netlist and parasitics, one session a mode and corner. The
# models must read no better than the netlists at the ports and on the scan links.
$(TWO_COPIES_DIR)/two_copies.spef: $(VIEWS_DIR)/spef/$(TOP).spef $(TWO_COPIES_DIR)/two_copies.v scripts/top_spef.py
	python3 scripts/top_spef.py $< $(TWO_COPIES_DIR)/two_copies.v --top algedi_sdc_two_copies --block $(TOP) --out $@

define two_copies_flat_rule
$(TWO_COPIES_DIR)/flat_$(1)_$(2).tsv: $(TWO_COPIES_DIR)/two_copies.v $(TWO_COPIES_DIR)/two_copies.spef $(VIEWS_DIR)/$(TOP).v \
    $(call VIEWS_SPEF,$(2)) $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc $(call views_libs,$(2)) flow/top_two_copies_flat.tcl
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEWS_SPEF=$(call VIEWS_SPEF,$(2)) TWO_COPIES_NETLIST=$(TWO_COPIES_DIR)/two_copies.v \
	  TWO_COPIES_SPEF=$(TWO_COPIES_DIR)/two_copies.spef TWO_COPIES_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc TWO_COPIES_REPORT=$$@ \
	  $(VIEWS_STA) flow/top_two_copies_flat.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
endef
$(foreach model,$(TWO_COPIES_MODELS),$(eval $(call two_copies_flat_rule,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

top-two-copies-flat: $(foreach model,$(TWO_COPIES_MODELS),$(TWO_COPIES_DIR)/flat_$(model).tsv $(TWO_COPIES_DIR)/timing_$(model).tsv) \
    scripts/check_two_copies_flat.py
	python3 scripts/check_two_copies_flat.py $(foreach model,$(TWO_COPIES_MODELS),--flat $(TWO_COPIES_DIR)/flat_$(model).tsv \
	  --model $(TWO_COPIES_DIR)/timing_$(model).tsv)

# The check must reject models that read a scan link's hold better than the netlists do.
check-two-copies-flat-bad:
	mkdir -p $(TWO_COPIES_DIR)
	python3 scripts/check_two_copies_flat.py --flat tests/cases/two_copies_flat_optimistic/flat_func_FF.tsv \
	  --model tests/cases/two_copies_flat_optimistic/timing_func_FF.tsv > $(TWO_COPIES_DIR)/two_copies_flat_bad.log 2>&1; test $$? -eq 1
	grep -q "miss: func FF hold link: flat 49.98 ps, models 55.2 ps" $(TWO_COPIES_DIR)/two_copies_flat_bad.log
	grep -q "two copies flat: FAIL, 1 misses" $(TWO_COPIES_DIR)/two_copies_flat_bad.log

# Obstructions and reserved M7 tracks of the two copies as placed
check-two-copies: $(TWO_COPIES_DIR)/two_copies.def $(VIEWS_DIR)/lef/$(TOP).lef
	python3 scripts/check_two_copies.py $< --lef $(VIEWS_DIR)/lef/$(TOP).lef

# The check must reject a copy stepped 300.000 um, on the bump lattice but off the M7 period.
check-two-copies-bad:
	mkdir -p $(TWO_COPIES_DIR)
	python3 scripts/check_two_copies.py tests/cases/two_copies_off_grid/top.def --lef tests/cases/two_copies_off_grid/abstract.lef \
	  > $(TWO_COPIES_DIR)/two_copies_bad.log 2>&1; test $$? -eq 1
	grep -q "u_copy_b is stepped (300.000, 0.000) um from u_copy_a: x is 0.096 um off a multiple of 0.192 um" $(TWO_COPIES_DIR)/two_copies_bad.log
	grep -q "u_copy_b: free M7 tracks lie 0.096 um off those of u_copy_a" $(TWO_COPIES_DIR)/two_copies_bad.log
	! grep -q "overlap\|outside" $(TWO_COPIES_DIR)/two_copies_bad.log
