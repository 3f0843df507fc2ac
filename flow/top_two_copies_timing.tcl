# The top of two copies timed in one mode at one corner, from the block's abstract and timing model
# OpenROAD runs this once a mode and corner, with only that corner's libraries and model loaded.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(VIEWS_LEF)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TWO_COPIES_MODEL)
read_verilog $::env(TWO_COPIES_NETLIST)
link_design algedi_sdc_two_copies

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set copies [get_cells u_copy_*]
if {[llength $copies] != 2} {
    error "the top holds [llength $copies] copies, not two"
}

# Top ports of a block port: those on the net of that pin of each copy. A pin that only joins the
# other copy (the scan link) has none.
proc top_ports {port} {
    set found {}
    foreach copy $::copies {
        set pin [get_pins -quiet [get_full_name $copy]/$port]
        if {![llength $pin]} {
            error "the block has no port $port"
        }
        foreach top [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_full_name $top] ni [lmap seen $found { get_full_name $seen }]} {
                lappend found $top
            }
        }
    }
    return $found
}

proc block_ports {text} {
    concat {*}[lmap {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] { top_ports $name }]
}

proc unread {command} {
    error "unread constraint: [string range $command 0 100]"
}

proc clocks {text} {
    concat {*}[lmap {-> name} [regexp -all -inline {get_clocks \{([^\}]+)\}} $text] { list $name ${name}_outside }]
}

# Clocks
# Each copy's clocks come in at top ports of its own, with the driver that the block's constraints
# give them, and are ideal at the top, since the model carries the latency into the block in its arcs.
# The budgets count from the clock at the block's reference register, where the chip's tree also
# clocks the cores and the L2, and they count from it as the block's reference pin does: the late
# arrival for a late budget (-max) and the early arrival for an early one (-min), at inputs and
# outputs alike. A virtual clock without latency for each, with the arrival added to every budget,
# places them there. Latencies on the virtual clock would be read the other way round at the
# outputs, where the top's capture takes the early arrival for setup and the late one for hold.
set handle [open $::env(TWO_COPIES_ARRIVAL)]
gets $handle
set arrival {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] clock pin early late
    dict set arrival $clock [list $early $late]
}
close $handle

# Constraints
# The block's own constraints of this mode and corner, as the views hold them, with every port budget
# moved to the top's ports and onto the virtual clocks. The SRAM derates name cells that the top has
# not got, and the model already holds them.
set handle [open $::env(TWO_COPIES_SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set counts {}
foreach command [split $text \n] {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $command]
    set verb [lindex $words 0]
    dict incr counts $verb
    switch -- $verb {
        current_design {}
        create_clock {
            if {![regexp {\-name (\S+) -period (\S+)} $command -> clock period]} {
                unread $command
            }
            if {![dict exists $arrival $clock]} {
                error "no arrival for $clock in $::env(TWO_COPIES_ARRIVAL)"
            }
            create_clock -name $clock -period $period [top_ports $clock]
            create_clock -name ${clock}_outside -period $period
        }
        set_clock_uncertainty {
            if {![regexp {(-setup|-hold) (\S+) (\S+)$} $command -> side value clock]} {
                unread $command
            }
            set_clock_uncertainty $side $value [get_clocks [list $clock ${clock}_outside]]
        }
        set_propagated_clock {
            set_propagated_clock [get_clocks [lindex [clocks $command] 0]]
        }
        set_max_delay - set_false_path {
            set at_from [string first " -from " $command]
            set at_to [string first " -to " $command]
            if {$at_from < 0} {
                unread $command
            }
            set arguments [lrange [string range $command 0 $at_from] 1 end]
            set ends [list from [string range $command $at_from [expr {$at_to < 0 ? "end" : $at_to}]]]
            if {$at_to >= 0} {
                lappend ends to [string range $command $at_to end]
            }
            foreach {side objects} $ends {
                if {[string match {*get_clocks*} $objects]} {
                    lappend arguments -$side [get_clocks [clocks $objects]]
                } else {
                    lappend arguments -$side [block_ports $objects]
                }
            }
            if {$verb eq "set_max_delay"} {
                lappend arguments [lindex $words end]
            }
            $verb {*}$arguments
        }
        set_load {
            set ports [block_ports $command]
            if {[llength $ports]} {
                set_load -pin_load [lindex $words 2] $ports
            }
        }
        set_driving_cell {
            if {![regexp {\-lib_cell (\S+) -pin \{?(\w+)\}?} $command -> cell pin]} {
                unread $command
            }
            set ports [block_ports $command]
            if {[llength $ports]} {
                set_driving_cell -lib_cell $cell -pin $pin $ports
            }
        }
        set_input_delay - set_output_delay {
            set ports [block_ports $command]
            if {[llength $ports]} {
                if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay} $command -> value clock side]} {
                    unread $command
                }
                lassign [dict get $arrival $clock] early late
                set at [expr {$side eq "-max" ? $late : $early}]
                set value [expr {$verb eq "set_input_delay" ? $value + $at : $value - $at}]
                $verb $value -clock [get_clocks ${clock}_outside] $side -add_delay $ports
            }
        }
        set_case_analysis {
            set_case_analysis [lindex $words 1] [block_ports $command]
        }
        set_timing_derate {
            if {![string match {*get_lib_cells*} $command]} {
                set_timing_derate {*}[lrange $words 1 end]
            }
        }
        default {
            unread $command
        }
    }
}
puts "constraints: [join [lmap {verb count} $counts { format "%s %d" $verb $count }] {, }]"

# Results
# Worst setup and hold over the top, and over the scan links from copy a into copy b
proc worst {side args} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        error "no $side path in $::mode at $::corner"
    }
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set report $::env(TWO_COPIES_REPORT)
set out [open $report w]
puts $out [join {mode corner check slack startpoint endpoint} \t]
set links [get_nets scan_link*]
foreach {check side through} [list setup max {} hold min {} {link setup} max $links {link hold} min $links] {
    set options [expr {[llength $through] ? [list -through $through] : {}}]
    set row [worst $side {*}$options]
    dict set results $check [lindex $row 0]
    puts $out [join [list $mode $corner $check {*}$row] \t]
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins}
report_checks -path_delay min_max -through $links -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns

# Unconstrained endpoints
# check_setup names the reset inputs of the functional mode, which have no input delay and no hold
# check. A bound from their ports limits their late paths, so every endpoint that it names must still
# have a late path with a finite slack.
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
with_output_to_variable input_text {
    check_setup -verbose -no_input_delay
}
set unbounded {}
set bounded {}
foreach line [split $setup_text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set path [expr {[llength $pin] ? [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] : ""}]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        lappend unbounded $name
    } else {
        lappend bounded "$name [format %.1f [get_property $path slack]]"
    }
}
set named 0
regexp {There are (\d+) unconstrained endpoints} $setup_text -> named
if {$named != [llength $unbounded] + [llength $bounded]} {
    error "check_setup counts $named unconstrained endpoints and names [expr {[llength $unbounded] + [llength $bounded]}]"
}
set problems [lsearch -all -inline -not [regexp -all -inline -line {^Warning: .*$} $setup_text] {*unconstrained endpoints*}]
puts $out [join [list $mode $corner unconstrained [llength $unbounded] [join $unbounded { }] {}] \t]
close $out
set out [open [file rootname $report]_unconstrained.txt w]
puts $out "check_setup:\n[string trim $setup_text]\n"
puts $out "bounded by set_max_delay, with their late slack:\n[join $bounded \n]\n"
puts $out "inputs without an input delay:\n[string trim $input_text]"
close $out

puts "two copies $mode $corner: setup [dict get $results setup] ps, hold [dict get $results hold] ps,\
    [llength $bounded] endpoints bounded from their port, [llength $unbounded] unconstrained"
if {[llength $unbounded] || [llength $problems]} {
    error "two copies $mode $corner: unconstrained endpoints or clock problems: [string trim $setup_text]"
}
if {[dict get $results setup] < 0 || [dict get $results hold] < 0} {
    error "two copies $mode $corner: setup [dict get $results setup] ps, hold [dict get $results hold] ps"
}
