# A mode's constraints as the routed block is timed at one corner
# OpenROAD writes these, as it is the timer of sign-off. Each port budget counts from the register
# nearest the mean clock arrival, and the router picks another one than this timer does.

source [file join [file dirname [info script]] views_layout.tcl]

set ::clock_tree_built 1
source $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
report_checks -path_delay min_max -format end -group_path_count 1
