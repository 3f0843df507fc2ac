# Power by instance role: sign-off's power-virus table and our own typical load

# Layout and sign-off run
# Another layout is measured with POWER_LAYOUT (a folder with the DEF and the final netlist) and POWER_SIGNOFF
# (its sign-off run), with a POWER_DIR of its own, for example
#   make power-table POWER_LAYOUT=build/other POWER_SIGNOFF=build/signoff-other POWER_DIR=build/power-other
POWER_DIR ?= $(BUILD)/power
POWER_LAYOUT ?= $(BUILD)/final
POWER_DEF ?= $(POWER_LAYOUT)/$(TOP).def
POWER_NETLIST ?= $(POWER_LAYOUT)/$(TOP).v
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
POWER_VIRUS_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv

# Typical load
POWER_TEST ?= random
POWER_SEED ?= 1
POWER_FROM_NS ?= 1000
POWER_TO_NS ?= 8000
POWER_UNANNOTATED_LIMIT ?= 0.01
POWER_SUPPLY_VOLTS ?= 0.7

# TT libraries as sign-off's power run reads them, and the macros' typical-only views
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_NLDM := $(POWER_PLATFORM)/lib/NLDM
POWER_MACRO_LIBS := $(POWER_DIR)/liberty/fakeram_256x128.lib $(POWER_DIR)/liberty/fakeram7_64x256.lib
POWER_LIBS := $(foreach vt,RVT LVT SLVT,$(POWER_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(POWER_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib $(POWER_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(POWER_MACRO_LIBS)

POWER_OPENROAD ?= openroad -no_splash -no_init -threads 1 -exit
POWER_ENV = PLATFORM_DIR=$(POWER_PLATFORM) POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_DEF)
POWER_TYPICAL := $(POWER_DIR)/typical_$(POWER_TEST)_$(POWER_SEED)_$(POWER_FROM_NS)_$(POWER_TO_NS)

.PHONY: power-table power-typical power-table-bad power-saif-bad power-typical-bad power-layout-stamp

# Layout stamp
# The layout files are never prerequisites here, because the main Makefile would rebuild the final layout for
# them. Their hash is kept instead, and the stamp is rewritten only when it changes.
POWER_STAMP := $(POWER_DIR)/layout.sha

$(POWER_STAMP): power-layout-stamp
	@mkdir -p $(@D)
	@test -f $(POWER_DEF) -a -f $(POWER_NETLIST) || { echo "power: no layout $(POWER_DEF), $(POWER_NETLIST)" >&2; exit 1; }
	@sha256sum $(POWER_DEF) $(POWER_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Macro views
# The read port's arc from clk is a register's in the kit's view, and the timer then sets aside the activity of
# the read data and of all that it feeds. The copy gives that arc as combinational, as sign-off's power run does.
$(POWER_DIR)/liberty/%.lib: $(POWER_NLDM)/%.lib
	@mkdir -p $(@D)
	sed 's/timing_type : rising_edge;/timing_type : combinational;/' $< > $@
	test "$$(grep -c 'timing_type : combinational;' $@)" -eq 1

# Roles of the instances
$(POWER_DIR)/roles.tsv: $(POWER_STAMP) scripts/power_roles.tcl $(POWER_MACRO_LIBS)
	@mkdir -p $(@D)
	$(POWER_ENV) POWER_ROLES=$@ $(POWER_OPENROAD) scripts/power_roles.tcl > $(@D)/roles.log 2>&1 \
	  || { tail -5 $(@D)/roles.log; exit 1; }
	@grep "^power_roles: clock ports" $(@D)/roles.log

# Power virus, from sign-off's table
power-table: $(POWER_DIR)/roles.tsv
	@mkdir -p $(POWER_DIR)/virus
	python3 scripts/power_table.py $(POWER_VIRUS_INSTANCES) $< --config $(SIGNOFF_CONFIG) \
	  --out $(POWER_DIR)/virus/table.tsv | tee $(POWER_DIR)/virus/table.txt; test $${PIPESTATUS[0]} -eq 0

# Parasitics, extracted as sign-off extracts them
$(POWER_DIR)/spef/$(TOP).spef: $(POWER_STAMP) flow/extract.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(POWER_PLATFORM) RCX_RULES=$(POWER_PLATFORM)/rcx_patterns.rules DEF=$(POWER_DEF) SPEF=$@ \
	  $(POWER_OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }

# Activity of the typical load on the final netlist
# The simulator's script writes the window's SAIF and pins.tsv through scripts/power_saif.py.
$(POWER_TYPICAL)/activity.saif: $(POWER_STAMP) $(POWER_SIM_SCRIPT) scripts/power_cell_models.py scripts/power_saif.py
	$(POWER_SIM_SCRIPT) $(POWER_NETLIST) $(POWER_TYPICAL) $(POWER_TEST) $(POWER_SEED) $(POWER_FROM_NS) $(POWER_TO_NS)

power-typical: $(POWER_TYPICAL)/activity.saif $(POWER_DIR)/spef/$(TOP).spef $(POWER_DIR)/roles.tsv $(POWER_MACRO_LIBS)
	$(POWER_ENV) POWER_SPEF=$(POWER_DIR)/spef/$(TOP).spef POWER_SDC=$(FUNC_SDC) POWER_ACTIVITY=$(POWER_TYPICAL)/pins.tsv \
	  POWER_OUT=$(POWER_TYPICAL) POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) POWER_SUPPLY_VOLTS=$(POWER_SUPPLY_VOLTS) \
	  $(POWER_OPENROAD) scripts/power_instances.tcl > $(POWER_TYPICAL)/power.log 2>&1 \
	  || { grep "power_instances" $(POWER_TYPICAL)/power.log; tail -3 $(POWER_TYPICAL)/power.log; exit 1; }
	@grep "^power_instances:" $(POWER_TYPICAL)/power.log
	python3 scripts/power_table.py $(POWER_TYPICAL)/instances.tsv $(POWER_DIR)/roles.tsv \
	  --out $(POWER_TYPICAL)/table.tsv | tee $(POWER_TYPICAL)/table.txt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/power_gating.py --period-ns $(CORE_CLK_PERIOD_NS) $(POWER_TYPICAL)/flops.tsv $(POWER_TYPICAL)/pins.tsv $(POWER_DIR)/roles.tsv \
	  --out $(POWER_TYPICAL)/gating.tsv | tee $(POWER_TYPICAL)/gating.txt; test $${PIPESTATUS[0]} -eq 0

# The table refuses an instance that the layout lacks, and a line that it cannot read.
power-table-bad:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_table.py tests/cases/power_table_stray/instances.tsv tests/cases/power_table_stray/roles.tsv \
	  > $(POWER_DIR)/table_stray.log 2>&1; test $$? -eq 1
	grep -q "FAIL: 1 instances of .* are not in the layout, first u_spare.extra_flop\[0\]" $(POWER_DIR)/table_stray.log
	python3 scripts/power_table.py tests/cases/power_table_garbled/instances.tsv tests/cases/power_table_garbled/roles.tsv \
	  > $(POWER_DIR)/table_garbled.log 2>&1; test $$? -eq 1
	grep -q "instances.tsv line 5: 5 fields, 6 expected" $(POWER_DIR)/table_garbled.log

# The window's activity on a small netlist: exact pins.tsv from good files, and a failure for a run that ended
# elsewhere, a pin whose net the SAIF lacks and a net unknown for the whole window
POWER_SAIF_CASE := tests/cases/power_saif_window
POWER_SAIF_BAD = python3 scripts/power_saif.py $(1) $(POWER_DIR)/saif_cases/window.saif --scope tb/dut \
  --duration 7000000 --pins $(POWER_DIR)/saif_cases/pins.tsv > $(POWER_DIR)/saif_cases/$(2).log 2>&1; test $$? -eq 1

power-saif-bad:
	mkdir -p $(POWER_DIR)/saif_cases
	python3 scripts/power_saif.py $(POWER_SAIF_CASE)/from.saif $(POWER_SAIF_CASE)/to.saif \
	  $(POWER_DIR)/saif_cases/window.saif --scope tb/dut --netlist $(POWER_SAIF_CASE)/netlist.v --duration 7000000 \
	  --pins $(POWER_DIR)/saif_cases/pins.tsv
	diff $(POWER_SAIF_CASE)/pins.expected $(POWER_DIR)/saif_cases/pins.tsv
	$(call POWER_SAIF_BAD,$(POWER_SAIF_CASE)/from.saif $(POWER_SAIF_CASE)/to_late.saif \
	  --netlist $(POWER_SAIF_CASE)/netlist.v,late)
	grep -q "FAIL: the files differ by 6500000 ps, not the window's 7000000 ps" $(POWER_DIR)/saif_cases/late.log
	$(call POWER_SAIF_BAD,$(POWER_SAIF_CASE)/from.saif $(POWER_SAIF_CASE)/to.saif \
	  --netlist $(POWER_SAIF_CASE)/missing_net.v,missing)
	grep -q "FAIL: pins on nets that from.saif lacks: 1, first floating" $(POWER_DIR)/saif_cases/missing.log
	$(call POWER_SAIF_BAD,$(POWER_SAIF_CASE)/from_unknown.saif $(POWER_SAIF_CASE)/to.saif \
	  --netlist $(POWER_SAIF_CASE)/netlist.v,unknown)
	grep -q "FAIL: pins on nets unknown for the whole window: 1, first bus\[1\]" $(POWER_DIR)/saif_cases/unknown.log

# The simulator's script on the final netlist: no netlist and no simulator end it before any run, a test that the
# bench does not know fails its first run, a window past the load phase fails after both runs, and a one-second
# limit ends the first run.
POWER_BAD_DIR := $(POWER_DIR)/typical_bad

power-typical-bad:
	mkdir -p $(POWER_BAD_DIR)
	$(POWER_SIM_SCRIPT) $(POWER_BAD_DIR)/missing.v $(POWER_BAD_DIR)/missing random 1 1000 8000 \
	  > $(POWER_BAD_DIR)/missing.log 2>&1; test $$? -eq 2
	grep -q "FAIL: no file $(POWER_BAD_DIR)/missing.v" $(POWER_BAD_DIR)/missing.log
	SIM_EXE=$(SIM_EXE)-missing $(POWER_SIM_SCRIPT) $(POWER_NETLIST) $(POWER_BAD_DIR)/no_tool random 1 1000 8000 \
	  > $(POWER_BAD_DIR)/no_tool.log 2>&1; test $$? -eq 2
	grep -q "FAIL: $(SIM_EXE)-missing not found" $(POWER_BAD_DIR)/no_tool.log
	$(POWER_SIM_SCRIPT) $(POWER_NETLIST) $(POWER_BAD_DIR)/unknown_test no_such_test 1 1000 8000 \
	  > $(POWER_BAD_DIR)/unknown_test.log 2>&1; test $$? -eq 1
	grep -q "FAIL .* run from 1000 ns: [0-9]* checks failed, first .*unknown test no_such_test" \
	  $(POWER_BAD_DIR)/unknown_test.log
	$(POWER_SIM_SCRIPT) $(POWER_NETLIST) $(POWER_BAD_DIR)/late random 1 1000 8500 > $(POWER_BAD_DIR)/late.log 2>&1; \
	  test $$? -eq 1
	grep -q "FAIL (window 1000 to 8500 ns leaves the phase from 0 to [0-9]* ps)" $(POWER_BAD_DIR)/late.log
	POWER_SIM_TIMEOUT_S=1 $(POWER_SIM_SCRIPT) $(POWER_NETLIST) $(POWER_BAD_DIR)/timeout random 1 1000 8000 \
	  > $(POWER_BAD_DIR)/timeout.log 2>&1; test $$? -eq 1
	grep -q "FAIL .* run from 1000 ns: time-out after 1 s" $(POWER_BAD_DIR)/timeout.log
