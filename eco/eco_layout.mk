# Metal-only ECO: the layout half
# The patch of eco/eco.mk is mapped onto the released layout's spare cells, which are rewired in metal
# alone. Only the changed nets are routed again, every other wire and every cell stays as released, and
# the flow's own final stage writes the GDS. Results go to ECO_DIR, under the grade's build folder.

ifndef ECO_LAYOUT_INCLUDED
ECO_LAYOUT_INCLUDED := 1

ECO ?= test_change
ECO_DIR ?= $(BUILD)/eco/$(ECO)
ECO_PATCH_DIR ?= $(ECO_DIR)/patch
ECO_MAP_DIR := $(ECO_DIR)/map
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL := $(ECO_DIR)/final
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff

# The released layout is read, never made here: a rule on it would start the whole flow.
ECO_RELEASED := $(BUILD)/layout/results/asap7/$(TOP)/base
ECO_RELEASED_ODB := $(ECO_RELEASED)/6_final.odb
ECO_RELEASED_DEF := $(BUILD)/final/$(TOP).def

# The flow's own stages, in a variant of their own
ECO_WORK := $(abspath $(ECO_DIR))/layout
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(TOP)/eco
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_EXE) \
  SDC_FILE=$(LAYOUT_SDC) \
  FUNC_SDC_FILE=$(LAYOUT_SDC) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_SIGNOFF_CONFIG := signoff/eco_$(ECO)$(if $(filter 1200,$(GRADE)),_1200).toml
ECO_SIGNOFF_CHECKS ?= frozen,equiv,rtl,structure,routing,drc,lvs,slack,electrical,ir
# A sign-off run of the whole tile takes up to 20 minutes and about 30 GB.
ECO_SIGNOFF_MIN_GB ?= 32

.PHONY: eco eco-map eco-layout eco-signoff eco-slack eco-views eco-frozen-bad eco-checks-bad

eco: eco-netlist
	$(MAKE) eco-map
	$(MAKE) eco-layout
	$(MAKE) eco-signoff
	$(MAKE) eco-views
	$(MAKE) eco-frozen-bad
	$(MAKE) eco-checks-bad

# Patch cells onto spares
$(ECO_MAP_DIR)/patch.tsv: $(ECO_PATCH_DIR)/patch.v $(ECO_PATCH_DIR)/ports.tsv eco/read_patch.py
	@mkdir -p $(@D)
	python3 eco/read_patch.py $(ECO_PATCH_DIR)/patch.v $(ECO_PATCH_DIR)/ports.tsv --out $@

# Spares left out of the mapping by name, written again only when the list changes
ECO_AVOID_SPARES ?=
$(ECO_MAP_DIR)/avoided.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_AVOID_SPARES)" | tr ' ' '\n' | sed '/^$$/d' > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_MAP_DIR)/mapping.tsv: $(ECO_MAP_DIR)/patch.tsv eco/map.tcl $(ECO_MAP_DIR)/avoided.txt
	@test -s $(ECO_RELEASED_ODB) || { echo "eco-map: no released layout $(ECO_RELEASED_ODB)" >&2; exit 1; }
	@start=$$(date +%s); \
	ECO_AVOID_SPARES="$$(cat $(ECO_MAP_DIR)/avoided.txt)" \
	ECO_NAME=$(ECO) ECO_ODB=$(ECO_RELEASED_ODB) ECO_PATCH_TABLE=$< ECO_MAP_DIR=$(@D) \
	  $(PNR_CMD) eco/map.tcl > $(@D)/map.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(@D)/map.log; echo "eco-map: FAIL, see $(@D)/unplaced.txt and $(@D)/map.log" >&2; exit 1; }; \
	grep -E '^(free spares|eco-map)' $(@D)/map.log; \
	echo "eco-map: $$(( $$(date +%s) - start )) s"
	@cat $@

eco-map: $(ECO_MAP_DIR)/mapping.tsv

# Rewired spares, changed nets without wires
$(ECO_ROUTE_DIR)/patched.def: $(ECO_MAP_DIR)/mapping.tsv eco/rewire.tcl
	@mkdir -p $(@D)
	ECO_ODB=$(ECO_RELEASED_ODB) ECO_REWIRE=$(ECO_MAP_DIR)/rewire.tsv ECO_PATCHED_DEF=$@ \
	  ECO_CHANGED_NETS=$(@D)/changed_nets.tsv $(PNR_CMD) eco/rewire.tcl > $(@D)/rewire.log 2>&1 \
	  || { tail -5 $(@D)/rewire.log; exit 1; }
	@grep '^eco-rewire' $(@D)/rewire.log

# Changed nets routed with the rest held, in a scratch session of the flow's settings
# Held wires leave the router little room around a spare's pins, and a route can end with a violation that
# another draw of the router clears. The seeds are tried in turn, and the first clean route is kept. Where
# none is clean, the stage names the spares that every net of a violation reaches, which a second run can
# leave out with ECO_AVOID_SPARES.
ECO_ROUTE_SEEDS ?= 1 2 3 4 5 6 7 8

$(ECO_ROUTE_DIR)/routed.def: $(ECO_ROUTE_DIR)/patched.def eco/route.tcl flow/tracks.tcl
	rm -f $@
	@for seed in $(ECO_ROUTE_SEEDS); do \
	  OR_SEED=$$seed ECO_PATCHED_DEF=$(abspath $<) ECO_CHANGED_NETS=$(abspath $(@D))/changed_nets.tsv \
	    ECO_ROUTE_DIR=$(abspath $(@D)) ECO_ROUTED_DEF=$(abspath $@) ECO_TRACKS_TCL=$(abspath flow/tracks.tcl) \
	    $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_route > $(@D)/route.log 2>&1 \
	    || { tail -5 $(@D)/route.log; exit 1; }; \
	  count=$$(grep 'Number of violations' $(@D)/route.log | tail -1 | sed 's/.*= *//; s/\.$$//'); \
	  echo "eco-route: seed $$seed, router DRC count $$count"; \
	  if [ "$$count" = 0 ]; then echo $$seed > $(@D)/seed.txt; break; fi; \
	  rm -f $@; \
	done; test -s $@ || { echo "eco-route: FAIL, no seed of $(ECO_ROUTE_SEEDS) routed clean" >&2; \
	  echo "eco-route: the violations of the last seed share the spares: \
	    $$(python3 eco/violation_spares.py $(@D)/drc.rpt $(ECO_MAP_DIR)/rewire.tsv)" >&2; exit 1; }
	@grep -E '^eco-route' $(@D)/route.log

$(ECO_ROUTE_DIR)/spliced.def: $(ECO_ROUTE_DIR)/routed.def eco/splice.py
	python3 eco/splice.py $(@D)/patched.def $< $(@D)/changed_nets.tsv --out $@

# The flow's final stage on the spliced layout: fill, report and GDS as the release had them
$(ECO_RESULTS)/5_route.odb: $(ECO_ROUTE_DIR)/spliced.def eco/finish.tcl
	mkdir -p $(@D)
	rm -f $(@D)/5_route.* $(@D)/6_*
	cp $(ECO_RELEASED)/5_route.sdc $(@D)/5_route.sdc
	ECO_SPLICED_DEF=$(abspath $<) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/finish.tcl) RUN_LOG_NAME_STEM=eco_finish \
	  > $(ECO_ROUTE_DIR)/finish.log 2>&1 || { tail -5 $(ECO_ROUTE_DIR)/finish.log; exit 1; }
	test -s $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	rm -f $(@D)/6_*
	$(ECO_FLOW) do-finish > $(ECO_ROUTE_DIR)/final.log 2>&1 || { tail -5 $(ECO_ROUTE_DIR)/final.log; exit 1; }
	$(ECO_FLOW) do-gds > $(ECO_ROUTE_DIR)/gds.log 2>&1 || { tail -5 $(ECO_ROUTE_DIR)/gds.log; exit 1; }
	test -s $@ && test -s $(@D)/6_final.gds

# Export as the release was exported, and the comparison with it
$(ECO_FINAL)/$(TOP).def: $(ECO_RESULTS)/6_final.odb eco/compare.py
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $@ $(@D)/$(TOP).v > $(@D)/export.tcl
	$(PNR_CMD) -log $(@D)/export.log $(@D)/export.tcl > /dev/null
	cp $(ECO_RESULTS)/6_final.gds $(@D)/$(TOP).gds
	python3 eco/compare.py $(ECO_RELEASED_DEF) $@ --changed $(ECO_ROUTE_DIR)/changed_nets.tsv \
	  --tech-lef $(ECO_TECH_LEF) --report $(ECO_ROUTE_DIR)/compare.txt
	python3 scripts/check_m7_reservation.py $@
	python3 eco/compare_gds.py $(ECO_RELEASED_DEF:.def=.gds) $(@D)/$(TOP).gds > $(ECO_ROUTE_DIR)/compare_gds.txt \
	  || { cat $(ECO_ROUTE_DIR)/compare_gds.txt; exit 1; }

eco-layout: $(ECO_FINAL)/$(TOP).def
	@grep -E '^(cells|pins|supply|nets|rerouted|new|layers|eco compare)' $(ECO_ROUTE_DIR)/compare.txt
	@tail -1 $(ECO_ROUTE_DIR)/compare_gds.txt
	@echo "eco-layout: router DRC count $$(grep 'Number of violations' $(ECO_ROUTE_DIR)/route.log | tail -1 | sed 's/.*= *//; s/\.$$//')"

# Sign-off of the ECO
# The checks of the changed function on the bench (bench, gatesim, coverage, mutants) are left out: they need
# a bench of the new function. The ir check runs the bench's power workload on the final netlist itself.
# One sign-off run at a time fits this machine, so the stage stops while another runs or memory is short.
eco-signoff: $(ECO_FINAL)/$(TOP).def
	@free -g | head -2
	@available=$$(free -g | awk '/^Mem:/ {print $$7}'); if [ $$available -lt $(ECO_SIGNOFF_MIN_GB) ]; then \
	  echo "eco-signoff: $$available GB available, $(ECO_SIGNOFF_MIN_GB) needed" >&2; exit 1; fi
	@if pgrep -f 'signoff[.]cli' > /dev/null; then echo "eco-signoff: another sign-off run is going" >&2; exit 1; fi
	@start=$$(date +%s); \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(ECO_SIGNOFF_CHECKS) --out $(ECO_SIGNOFF_OUT) > $(ECO_DIR)/signoff.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(ECO_DIR)/signoff.log; \
	echo "eco-signoff: $$(( $$(date +%s) - start )) s"; exit $$status
	$(MAKE) eco-slack

# Slack through the changed pins with sign-off's parasitics, on the released layout and on the ECO
# The released layout's parasitics come from a sign-off run of its own slack check, made again whenever the
# released DEF is another.
ECO_SLACK_DIR := $(ECO_DIR)/slack
ECO_SLACK_CORNERS := SS TT FF
ECO_RELEASED_SIGNOFF := $(ECO_DIR)/released_signoff
ECO_SLACK_TIMER ?= openroad -no_splash -no_init -threads 1 -exit
# The libraries of a corner as sign-off reads them, with its own copies of the sequential cells
eco_slack_libs = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO OA SIMPLE,$(ASAP7_LIB)/asap7sc7p5t_$(kind)_$(vt)_$(2)_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz $(1)/liberty$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_64x256.lib

define eco_slack_rule
$(ECO_SLACK_DIR)/$(1)_$(2).tsv: $(ECO_MAP_DIR)/points.tsv eco/slack.tcl $(3)/parasitics/$(2).spef
	@mkdir -p $$(@D)
	SLACK_LIBS="$$(call eco_slack_libs,$(3),$(2))" SLACK_DEF=$(4) SLACK_SPEF=$(3)/parasitics/$(2).spef SLACK_SDC=$(FUNC_SDC) \
	  SLACK_POINTS=$(ECO_MAP_DIR)/points.tsv SLACK_OUT=$$@ SLACK_LAYOUT=$(1) SLACK_CORNER=$(2) \
	  $(ECO_SLACK_TIMER) eco/slack.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
endef
$(foreach corner,$(ECO_SLACK_CORNERS),$(eval $(call eco_slack_rule,released,$(corner),$(ECO_RELEASED_SIGNOFF),$(ECO_RELEASED_DEF))))
$(foreach corner,$(ECO_SLACK_CORNERS),$(eval $(call eco_slack_rule,eco,$(corner),$(ECO_SIGNOFF_OUT),$(ECO_FINAL)/$(TOP).def)))

ECO_SLACK_TABLES := $(foreach layout,released eco,$(foreach corner,$(ECO_SLACK_CORNERS),$(ECO_SLACK_DIR)/$(layout)_$(corner).tsv))

eco-slack:
	@if ! sha256sum --status -c $(ECO_RELEASED_SIGNOFF).sha256 2> /dev/null; then \
	  if pgrep -f 'signoff[.]cli' > /dev/null; then echo "eco-slack: another sign-off run is going" >&2; exit 1; fi; \
	  echo "eco-slack: sign-off's slack check on the released layout, for its parasitics"; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack --out $(ECO_RELEASED_SIGNOFF) > $(ECO_RELEASED_SIGNOFF).log 2>&1; \
	  grep -E '^(PASS|FAIL|SIGNOFF)' $(ECO_RELEASED_SIGNOFF).log; \
	  test -s $(ECO_RELEASED_SIGNOFF)/parasitics/SS.spef || exit 1; \
	  sha256sum $(ECO_RELEASED_DEF) > $(ECO_RELEASED_SIGNOFF).sha256; \
	  rm -f $(filter $(ECO_SLACK_DIR)/released_%,$(ECO_SLACK_TABLES)); \
	fi
	$(MAKE) -j 3 $(ECO_SLACK_TABLES)
	python3 eco/slack_table.py $(ECO_SLACK_TABLES) --out $(ECO_SLACK_DIR)/slack.tsv

# Views of the ECO and their checks
# The views' make files read $(BUILD)/final and build into $(BUILD)/views, so they run with BUILD set to the
# ECO's folder. FINAL_DEF names no real file there: its rule would start the layout flow on the ECO's folder.
ECO_VIEWS_MAKE = $(MAKE) BUILD=$(ECO_DIR) FINAL_DEF=$(ECO_DIR)/final/.released-only ROUTED_DEF=$(ECO_FINAL)/$(TOP).def \
  SPARES_DEF=$(ECO_FINAL)/$(TOP).def SPARES_USED=$(ECO_MAP_DIR)/spares_used.txt
ECO_VIEWS_JOBS ?= 5

eco-views: $(ECO_FINAL)/$(TOP).def
	@start=$$(date +%s); \
	$(ECO_VIEWS_MAKE) -j $(ECO_VIEWS_JOBS) views && \
	$(ECO_VIEWS_MAKE) -j $(ECO_VIEWS_JOBS) views-compare top-two-copies check-two-copies && \
	$(ECO_VIEWS_MAKE) -j 4 top-two-copies-flat && \
	$(ECO_VIEWS_MAKE) check-abstract check-pins check-m7-reservation check-spares; \
	status=$$?; echo "eco-views: $$(( $$(date +%s) - start )) s"; exit $$status

# Frozen check on a bad case: the ECO's layout with one base cell moved by a site must fail on that cell.
ECO_FROZEN_BAD := $(ECO_DIR)/frozen_bad

$(ECO_FROZEN_BAD)/$(TOP).def: $(ECO_RESULTS)/6_final.odb eco/frozen_bad.tcl
	mkdir -p $(@D)
	ECO_ODB=$< ECO_BAD_DEF=$@ ECO_BAD_NOTE=$(@D)/moved.txt \
	  $(PNR_CMD) eco/frozen_bad.tcl > $(@D)/damage.log 2>&1 || { tail -5 $(@D)/damage.log; exit 1; }
	@grep '^frozen bad case' $(@D)/damage.log

eco-frozen-bad: $(ECO_FROZEN_BAD)/$(TOP).def
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only frozen -D eco_final=$(ECO_FROZEN_BAD) --out $(ECO_FROZEN_BAD)/signoff \
	  > $(ECO_FROZEN_BAD)/signoff.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  frozen' $(ECO_FROZEN_BAD)/signoff.log
	grep -q '^SIGNOFF FAIL' $(ECO_FROZEN_BAD)/signoff.log
	python3 eco/frozen_bad_check.py $(ECO_FROZEN_BAD)/signoff/report.json $(ECO_FROZEN_BAD)/moved.txt
	@echo "eco-frozen-bad: the frozen check failed on $$(cat $(ECO_FROZEN_BAD)/moved.txt), the one cell moved"

# Bad cases of the stage's own checks
# A patch of 60 XOR2 gates finds too few spares, the moved cell fails the layout comparison, and a GDS
# with one M8 shape gone fails the GDS comparison.
ECO_BAD := $(ECO_DIR)/bad_layout

eco-checks-bad: $(ECO_FROZEN_BAD)/$(TOP).def
	mkdir -p $(ECO_BAD)/unplaced
	python3 eco/read_patch.py tests/cases/eco_unplaced/patch.v tests/cases/eco_unplaced/ports.tsv --out $(ECO_BAD)/unplaced/patch.tsv
	ECO_NAME=bad ECO_ODB=$(ECO_RELEASED_ODB) ECO_PATCH_TABLE=$(ECO_BAD)/unplaced/patch.tsv ECO_MAP_DIR=$(ECO_BAD)/unplaced \
	  $(PNR_CMD) eco/map.tcl > $(ECO_BAD)/unplaced/map.log 2>&1; test $$? -ne 0
	free=$$(sed -n 's/^free spares: \([0-9]*\) XOR2x2_ASAP7_75t_L$$/\1/p' $(ECO_BAD)/unplaced/map.log); \
	  test -n "$$free" && test "$$(grep -c ' XOR2x2_ASAP7_75t_L: no free spare of this master is left$$' $(ECO_BAD)/unplaced/unplaced.txt)" -eq $$((60 - free))
	test ! -e $(ECO_BAD)/unplaced/mapping.tsv
	python3 eco/compare.py $(ECO_RELEASED_DEF) $< --changed $(ECO_ROUTE_DIR)/changed_nets.tsv --tech-lef $(ECO_TECH_LEF) \
	  --report $(ECO_BAD)/compare.txt > /dev/null; test $$? -eq 1
	grep -qF "FAIL: 1 cells moved, first $$(cat $(ECO_FROZEN_BAD)/moved.txt)" $(ECO_BAD)/compare.txt
	test "$$(grep -c '^FAIL' $(ECO_BAD)/compare.txt)" -eq 1
	python3 tests/cases/eco_gds_m8/drop_shape.py $(ECO_FINAL)/$(TOP).gds $(ECO_BAD)/dropped.gds
	python3 eco/compare_gds.py $(ECO_RELEASED_DEF:.def=.gds) $(ECO_BAD)/dropped.gds > $(ECO_BAD)/compare_gds.txt; test $$? -eq 1
	grep -qx 'FAIL: layer 80/0 changed' $(ECO_BAD)/compare_gds.txt
	@echo "eco-checks-bad: the mapping, the layout comparison and the GDS comparison each rejected their bad case"

endif
