# Tools and their command lines

SYNTH_EXE ?= gatesyn
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PNR_EXE ?= /usr/local/bin/laypnr
export SYNTH_EXE EQUIV_EXE

TOOL_THREADS ?= 8
export TOOL_THREADS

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
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES)

# Equivalence against the RTL
# The synthesized netlist is compared as written. The placed one holds scan, so scan_en is held low and
# scan_out is taken off both sides.
EQUIV_SYNTH_CMD = tools/eqcheck.sh $(TOP) $(SYNTH_NETLIST) build/equiv/synth no-scan $(RTL_FILES)
EQUIV_PLACED_CMD = tools/eqcheck.sh $(TOP) $(PLACED_NETLIST) build/equiv/placed scan $(RTL_FILES)

# Simulation in four states, for the project's own test scripts
SIM_SEED ?= 1
SIM_CMD = $(SIM_EXE) sim --seed $(SIM_SEED)

# Layout
# The router takes OpenROAD's command line, so the flow runs it as OPENROAD_EXE.
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck.sh tools/eqcheck.yaml
