# A mode's constraints as the routed block is timed at one corner
# OpenROAD writes these, as it is the timer of sign-off. Each port budget counts from the register
# nearest the mean clock arrival, and the router picks another one than this timer does.

source [file join [file dirname [info script]] views_layout.tcl]

set ::clock_tree_built 1
source $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
report_checks -path_delay min_max -format end -group_path_count 1

# Clock arrival at each reference pin
# A top that has only the timing model places the port budgets against a virtual clock with these
# latencies. A late budget (input -max) counts from the late arrival and an early one from the early.
set handle [open $::env(VIEWS_SDC_OUT)]
set text [read $handle]
close $handle
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "$clock has two reference pins, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
}
set out [open $::env(VIEWS_ARRIVAL_OUT) w]
puts $out [join {clock pin early late} \t]
foreach clock [lsort [dict keys $references]] {
    set pin [get_pins [dict get $references $clock]]
    set early [format %.2f [get_property $pin arrival_min_rise]]
    set late [format %.2f [get_property $pin arrival_max_rise]]
    puts $out [join [list $clock [get_full_name $pin] $early $late] \t]
    puts "arrival: $clock at [get_full_name $pin] early $early late $late"
}
close $out
if {[dict size $references] != [llength [all_clocks]]} {
    error "the constraints name reference pins for [dict size $references] of [llength [all_clocks]] clocks"
}
