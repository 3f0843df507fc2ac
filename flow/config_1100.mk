# Layout flow settings for the 1.1 GHz grade (OpenROAD-flow-scripts, asap7)

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Pins
# The pin placer follows the netlist, so a changed netlist would move the pins. Every pin is put back where
# release 1.4 has it, from the same table as in the 1.2 GHz grade.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)pins_1200.tcl
