# Tools and their command lines

SYNTH_EXE ?= gatesyn
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PNR_EXE ?= /usr/local/bin/laypnr
export SYNTH_EXE EQUIV_EXE

TOOL_THREADS ?= 8
export TOOL_THREADS

# The layout flow's install, which also holds the platform's libraries
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Slow-corner Liberty, in the order synthesis reads it
# LVT comes first, so it sets the units and gives the flops. SLVT adds faster logic, and macros come last.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/fakeram_256x128.lib \
    $(ASAP7_LIB)/fakeram7_64x256.lib
export LIBERTY_SS

# The layout may move flops to SLVT, so the equivalence check reads that sequential library as well.
LIBERTY_EQUIV := $(LIBERTY_SS) $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export LIBERTY_EQUIV

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES)

# Synthesis of a changed RTL for a metal-only ECO (eco/eco.mk), with the release's script and libraries
ECO_SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl $(TOP) $(ECO_DIR)/synth $(FUNC_SDC) $(ECO_RTL_FILES)
# The patch logic in the spare cells' functions; the ECO script adds the module, its file and the netlist.
ECO_MAP_CMD = $(SYNTH_EXE) tools/eco_map.tcl

# Equivalence against the RTL
# The synthesized netlist is compared as written. The placed one holds scan, so scan_en is held low and
# scan_out is taken off both sides.
EQUIV_SYNTH_CMD = tools/eqcheck.sh $(TOP) $(SYNTH_NETLIST) $(BUILD)/equiv/synth no-scan $(RTL_FILES)
EQUIV_PLACED_CMD = tools/eqcheck.sh $(TOP) $(PLACED_NETLIST) $(BUILD)/equiv/placed scan $(RTL_FILES)

# Simulation in four states, for the project's own test scripts
SIM_SEED ?= 1
SIM_CMD = $(SIM_EXE) sim --seed $(SIM_SEED)

# Layout
# The router takes OpenROAD's command line, so the flow runs it as OPENROAD_EXE.
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck.sh tools/eqcheck.yaml

# Typical-load activity, four-state on a routed netlist, for scripts/power.mk
POWER_SIM_SCRIPT := tools/sim/power_sim.sh

# Testbench in four states
# Every run of the grade's design file on the RTL and on a routed netlist, at the grade's period. The CI run
# takes the first random run and peak.
BENCH_4STATE_DIR := $(BUILD)/bench-4state
BENCH_NETLIST ?= $(BUILD)/final/$(TOP).v
export BENCH_DESIGN := $(DESIGN_JSON)
BENCH_CI_RUNS ?= 1 4
BENCH_STUCK := tests/cases/bench_stuck_data/stuck_data_bit.sv
BENCH_SCRIPT := tools/sim/bench.sh

.PHONY: bench-4state-rtl bench-4state-netlist bench-4state-ci bench-4state-bad bench-4state-bad-netlist

bench-4state-rtl:
	$(BENCH_SCRIPT) rtl $(BENCH_4STATE_DIR)/rtl

bench-4state-netlist:
	$(BENCH_SCRIPT) netlist $(BENCH_4STATE_DIR)/netlist $(BENCH_NETLIST)

bench-4state-ci:
	BENCH_RUNS="$(BENCH_CI_RUNS)" $(BENCH_SCRIPT) rtl $(BENCH_4STATE_DIR)/ci

# Bad inputs on the RTL: a stuck return data bit fails its runs, and a missing netlist or simulator fails at once.
bench-4state-bad:
	mkdir -p $(BENCH_4STATE_DIR)/bad
	BENCH_EXTRA_FILES=$(BENCH_STUCK) BENCH_RUNS="1 4" $(BENCH_SCRIPT) rtl $(BENCH_4STATE_DIR)/bad/stuck_rtl \
	  > $(BENCH_4STATE_DIR)/bad/stuck_rtl.log 2>&1; test $$? -eq 1
	test "$$(grep -c '^FAIL .* checks failed, first at [0-9]*: core 0: load' $(BENCH_4STATE_DIR)/bad/stuck_rtl.log)" -eq 2
	grep -qx "bench rtl: 0 passed, 2 failed" $(BENCH_4STATE_DIR)/bad/stuck_rtl.log
	$(BENCH_SCRIPT) netlist $(BENCH_4STATE_DIR)/bad/missing $(BENCH_4STATE_DIR)/bad/missing.v \
	  > $(BENCH_4STATE_DIR)/bad/missing.log 2>&1; test $$? -eq 2
	grep -q "FAIL: no file $(BENCH_4STATE_DIR)/bad/missing.v" $(BENCH_4STATE_DIR)/bad/missing.log
	SIM_EXE=$(SIM_EXE)-missing $(BENCH_SCRIPT) rtl $(BENCH_4STATE_DIR)/bad/no_tool > $(BENCH_4STATE_DIR)/bad/no_tool.log 2>&1; \
	  test $$? -eq 2
	grep -q "FAIL: $(SIM_EXE)-missing not found" $(BENCH_4STATE_DIR)/bad/no_tool.log

# Bad inputs on the netlist: the stuck bit, and a run cut off by a one-second limit.
bench-4state-bad-netlist:
	mkdir -p $(BENCH_4STATE_DIR)/bad
	BENCH_EXTRA_FILES=$(BENCH_STUCK) BENCH_RUNS=4 $(BENCH_SCRIPT) netlist $(BENCH_4STATE_DIR)/bad/stuck_netlist \
	  $(BENCH_NETLIST) > $(BENCH_4STATE_DIR)/bad/stuck_netlist.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .* test=peak: [0-9]* checks failed, first at [0-9]*: core 0: load" $(BENCH_4STATE_DIR)/bad/stuck_netlist.log
	BENCH_TIMEOUT_S=1 BENCH_RUNS=2 $(BENCH_SCRIPT) netlist $(BENCH_4STATE_DIR)/bad/timeout $(BENCH_NETLIST) \
	  > $(BENCH_4STATE_DIR)/bad/timeout.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .* time-out after 1 s" $(BENCH_4STATE_DIR)/bad/timeout.log
