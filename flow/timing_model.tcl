# Liberty model of the routed block in one mode at one corner
# The router runs this once a mode and corner, with only that corner's libraries loaded. With several
# corners in one session the fast model takes the slow clock-to-output, which hides hold at the top.

source [file join [file dirname [info script]] views_layout.tcl]

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# The constraints ask for clock arrivals before the last load is set, so the parasitics are read again.
read_spef $::env(VIEWS_SPEF)

write_sdc -no_timestamp [file rootname $::env(VIEWS_LIB_OUT)].sdc
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name algedi_sdc_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER) -cell_name algedi_sdc $::env(VIEWS_LIB_OUT)
