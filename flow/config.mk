# Layout flow settings for algedi_sdc (OpenROAD-flow-scripts, asap7)

# The netlist and the SDC are given by flow.mk.
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = algedi_sdc
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Parasitics
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.50
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_DIE_HEIGHT = 171.72
export FLOORPLAN_TAG_SIDE = north
export FLOORPLAN_TAG_PINS = outward
export FLOORPLAN_TAG_GAP = 60
export FLOORPLAN_BANK_CHANNEL = 16
export FASTROUTE_TCL = $(FLOW_DIR)tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_post.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_post.tcl
export SCAN_CHAINS_CORE = 15

# Spare cells (flow/spares.tcl)
# Every control register lies within SPARE_REACH um of a full cluster, measured to the cluster's
# farthest cell. The greedy cover places centres SPARE_FOOTPRINT um closer, for the cluster's own width
# and its legalization. Registers whose last name part matches SPARE_DATA_REGISTERS hold address, data,
# destination or wave payload, and are not control registers.
export SPARE_REACH = 20
export SPARE_FOOTPRINT = 4
export SPARE_DATA_REGISTERS = data ret_data read_data line_half *line l2_req_addr *_dest *_wave *_offset *_size \
                              *write_data result_data reg_rdata

# Routing
# The stage's timing repair runs as flow/repair.tcl defines it.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)repair.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Corners
# Setup is repaired at the slow corner and hold at both. The SRAMs have one typical view, which both
# corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Repair waits for POST_CTS_TCL, which reads the constraints again with the tree built.
export PRE_CTS_TCL = $(FLOW_DIR)cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -no_inverters \
                  -max_skew 30 -sink_clustering_enable -repair_clock_nets
# A scan flop's SI input, fed straight from its neighbour on the same leaf, meets hold by about
# 17 ps at the fast corner. A larger margin buffers nearly every chain link.
export HOLD_SLACK_MARGIN = 5
# Every repair works setup up to this margin, the spread of setup at SS between layouts of one netlist
# (runs/ir_hotspots.rst). The ECO stage reads setup within 2 ps of sign-off (runs/correlation.rst), so
# it holds the same margin on the routed layout.
export SETUP_SLACK_MARGIN = 20
# Hold repair may use the platform's delay cells (flow/repair.tcl).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# The SRAM macros are clocked this many buffer stages ahead of the register leaves.
export SRAM_CLOCK_LEVELS = 1
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# IR hot spots
# Local straps in the bank channels and the tag band (flow/ir_hotspots.tcl) and the channels' clock
# buffers spread over the rail runs between those straps (flow/clock_spread.tcl), both after the tree.
# IR_HOTSPOTS=0 leaves them out.
export IR_HOTSPOTS = 1
export IR_CLOCK_RAIL_RUN = 2.7

# ECO on the routed database
# Hold in ps and slew and capacitance in percent, from the correlation with sign-off.
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 10
# The first ECO round gives setup slack over this margin back for power (flow/eco.tcl): the margin
# above plus 10 ps for the round's own hold and slew repair.
export ECO_RECOVER_POWER = 1
export ECO_RECOVER_MARGIN = 30
# The registers that metal-only ECOs touch keep setup slack for the spares' load and wire: the margin
# above plus the largest loss of an end in the ECO qualifications at 909 ps, 59.3 ps (runs/control_floor.rst).
export ECO_CONTROL_REGISTERS = u_return_path_*.g_wave_group*count* u_arbiter.* u_miss_table.* u_reg_block.*
export ECO_CONTROL_FLOOR = 80
export EXTRACT_EXE = openroad

# Fill
export FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
