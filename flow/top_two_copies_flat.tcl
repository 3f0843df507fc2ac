# The top of two copies timed flat in one mode at one corner, from the block's netlist and parasitics
# OpenSTA runs this once a mode and corner, with only that corner's libraries loaded.

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
read_verilog $::env(TWO_COPIES_NETLIST)
link_design algedi_sdc_two_copies

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set copies [get_cells u_copy_*]
if {[llength $copies] != 2} {
    error "the top holds [llength $copies] copies, not two"
}

# Parasitics
# Each copy's nets from the block's extraction, then the top's nets, which hold the copies' port nets
# (scripts/top_spef.py). The top has no wires of its own, so a scan link joins the two port nets directly.
foreach copy {a b} {
    read_spef -path u_copy_$copy $::env(VIEWS_SPEF)
}
read_spef $::env(TWO_COPIES_SPEF)

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Top ports of a block port, as copy letter and port. scan_en and test_mode are shared, scan_in enters
# copy a and scan_out leaves copy b, and the scan links between them have no port.
proc top_ports {port} {
    if {$port in {scan_en test_mode}} {
        return [list a [get_ports $port] b [get_ports $port]]
    }
    if {[string match {scan_in*} $port]} {
        return [list a [get_ports $port]]
    }
    if {[string match {scan_out*} $port]} {
        return [list b [get_ports $port]]
    }
    set found {}
    foreach copy {a b} {
        set top [get_ports -quiet ${copy}_$port]
        if {![llength $top]} {
            error "the top has no port ${copy}_$port"
        }
        lappend found $copy $top
    }
    return $found
}

proc ports_only {pairs} {
    lsort -unique [lmap {copy port} $pairs { get_full_name $port }]
}

proc unread {command} {
    error "unread constraint: [string range $command 0 100]"
}

# Constraints
# The block's own constraints of this mode and corner, as the views hold them, on each copy: the clocks
# on both copies' clock ports, every port budget on the copy's top port and counted from the copy's own
# reference register, as the block's sign-off counts it.
set handle [open $::env(TWO_COPIES_SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set counts {}
foreach command [split $text \n] {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} continue
    regexp {^(\S+)} $command -> verb
    dict incr counts $verb
    switch -- $verb {
        current_design {}
        create_clock {
            if {![regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $command -> clock period port]} {
                unread $command
            }
            create_clock -name $clock -period $period [get_ports [ports_only [top_ports $port]]]
        }
        set_clock_uncertainty - set_propagated_clock - set_timing_derate {
            if {[string match {*get_ports*} $command]} {
                unread $command
            }
            eval $command
        }
        set_max_delay - set_false_path {
            set mapped [regsub -all {\[get_ports \{(\S+)\}\]} $command {[get_ports [ports_only [top_ports {\1}]]]}]
            eval $mapped
        }
        set_case_analysis {
            if {![regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $command -> value port]} {
                unread $command
            }
            set_case_analysis $value [get_ports [ports_only [top_ports $port]]]
        }
        set_load - set_driving_cell {
            if {![regexp {^(.*) \[get_ports \{(\S+)\}\]$} $command -> head port]} {
                unread $command
            }
            foreach {copy top} [top_ports $port] {
                eval $head [list $top]
            }
        }
        set_input_delay - set_output_delay {
            if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
                    $command -> value clock side reference port]} {
                unread $command
            }
            foreach {copy top} [top_ports $port] {
                set pin [get_pins [escaped u_copy_$copy/$reference]]
                $verb $value -clock [get_clocks $clock] $side -add_delay -reference_pin $pin $top
            }
        }
        default {
            unread $command
        }
    }
}
puts "constraints: [join [lmap {verb count} $counts { format "%s %d" $verb $count }] {, }]"

# Results
# Worst setup and hold inside each copy, at the top's ports, over the scan links from copy a into
# copy b, and over the whole top
set registers {a {} b {}}
foreach cell [all_registers -cells] {
    regexp {^u_copy_([ab])/} [get_full_name $cell] -> copy
    dict lappend registers $copy $cell
}

proc worst {side args} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        error "no $side path in $::mode at $::corner for $args"
    }
    list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set scopes [list \
    {inside a} [list -from [dict get $registers a] -to [dict get $registers a]] \
    {inside b} [list -from [dict get $registers b] -to [dict get $registers b]] \
    inputs [list -from [all_inputs]] \
    outputs [list -to [all_outputs]] \
    link [list -from [dict get $registers a] -to [dict get $registers b]] \
    top {}]
set report $::env(TWO_COPIES_REPORT)
set out [open $report w]
puts $out [join {mode corner check scope slack startpoint endpoint} \t]
foreach {check side} {setup max hold min} {
    foreach {scope options} $scopes {
        set row [worst $side {*}$options]
        dict set results $check $scope [lindex $row 0]
        puts $out [join [list $mode $corner $check $scope {*}$row] \t]
    }
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins}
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
set unbounded {}
set bounded 0
foreach line [split $setup_text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [escaped $name]]
    set path [expr {[llength $pin] ? [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] : ""}]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        lappend unbounded $name
    } else {
        incr bounded
    }
}
set named 0
regexp {There are (\d+) unconstrained endpoints} $setup_text -> named
if {$named != [llength $unbounded] + $bounded} {
    error "check_setup counts $named unconstrained endpoints and names [expr {[llength $unbounded] + $bounded}]"
}
set problems [lsearch -all -inline -not [regexp -all -inline -line {^Warning: .*$} $setup_text] {*unconstrained endpoints*}]
puts $out [join [list $mode $corner unconstrained all [llength $unbounded] [join $unbounded { }] {}] \t]
close $out

puts "two copies flat $mode $corner: setup [dict get $results setup top] ps, hold [dict get $results hold top] ps,\
    $bounded endpoints bounded from their port, [llength $unbounded] unconstrained"
if {[llength $unbounded] || [llength $problems]} {
    error "two copies flat $mode $corner: unconstrained endpoints or clock problems: [string trim $setup_text]"
}
