# Layer and via resistance for timing and grid analysis

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
# These are the extraction rules' values in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock tree is routed on M4 to M7, mostly M5, where the platform's figure for clock wires is
# more than twice M5's resistance.
set_wire_rc -clock -layer M5
