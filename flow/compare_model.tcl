# A Liberty model of one mode and corner against the block's own timing there
# Run first by openroad with VIEWS_SIDE=block on the routed layout, then by sta with VIEWS_SIDE=model on
# the model, with VIEWS_MODE, VIEWS_CORNER, VIEWS_LIBS and VIEWS_COMPARE_DIR in the environment for both.

set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set run ${mode}_$corner
set block_table $::env(VIEWS_COMPARE_DIR)/block_$run.tsv

# Each probe is timed from its clock's edge at the clock port, which is where the model's arcs start:
# an input's setup and hold against that edge, an output's latest and earliest arrival after it. The
# last field names ports of the pattern that belong to another probe.
set probes {
    input core0_req_addr* core_clk {}
    input l2_fill_data* core_clk {}
    input reg_req reg_clk {}
    output core0_ret_data* core_clk {}
    output reg_ack reg_clk {}
}
# Shift mode adds the scan chains: chain 15 runs on reg_clk, the other fifteen on core_clk.
if {$mode eq "shift"} {
    lappend probes {*}{
        input scan_in* core_clk {scan_in[15]}
        input scan_in[15] reg_clk {}
        output scan_out* core_clk {scan_out[15]}
        output scan_out[15] reg_clk {}
    }
}

proc probe_ports {direction pattern except} {
    lmap port [get_ports $pattern -filter "direction == $direction"] {
        if {[get_full_name $port] in $except} continue
        set port
    }
}

proc constrain_probes {} {
    set_clock_uncertainty 0 [all_clocks]
    foreach {direction pattern clock except} $::probes {
        set ports [probe_ports $direction $pattern $except]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $ports
        } else {
            set_output_delay 0 -clock $clock $ports
        }
    }
}

proc worst_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach path $paths {
        if {[get_property $port direction] eq "input" && [[get_property $path endpoint] is_top_level_port]} continue
        return [get_property $path slack]
    }
    return ""
}

# Setup and hold of an input, or latest and earliest arrival of an output, in ps
proc figures {port period} {
    set late [worst_slack $port max]
    set early [worst_slack $port min]
    if {$late eq "" || $early eq ""} {
        return {}
    }
    if {[get_property $port direction] eq "input"} {
        return [list [expr {$period - $late}] [expr {-$early}]]
    }
    list [expr {$period - $late}] $early
}

# Every probe port with the derates in force, then without any
proc measure {} {
    set found {}
    foreach derated {1 0} {
        if {!$derated} {
            unset_timing_derate
        }
        foreach {direction pattern clock except} $::probes {
            set period [get_property [get_clocks $clock] period]
            foreach port [probe_ports $direction $pattern $except] {
                dict set found [get_full_name $port] $derated [figures $port $period]
            }
        }
    }
    return $found
}

if {$side eq "block"} {
    source [file join [file dirname [info script]] views_layout.tcl]

    # Without a tree the constraints give each port budget as '-clock CLOCK', with no reference pin, so
    # the probes' delays can replace them.
    set ::clock_tree_built 0
    source $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    constrain_probes
    read_spef $::env(VIEWS_SPEF)

    set out [open $block_table w]
    foreach clock [all_clocks] {
        puts $out [join [list period [get_full_name $clock] [get_property $clock period]] \t]
    }
    dict for {name values} [measure] {
        puts $out [join [list port $name {*}[dict get $values 0] {*}[dict get $values 1]] \t]
    }
    close $out
    exit
}

# The model in a wrapper with the block's own ports, driven and loaded as the block's constraints
# drive and load them
# The ports come from the head of the final netlist, which ends at its first wire.
set handle [open $::env(VIEWS_NETLIST)]
set head {}
while {[gets $handle line] >= 0 && ![regexp {^\s*wire\M} $line]} {
    append head $line \n
}
close $handle
regexp {module\s+\w+\s*\(([^;]*)\);} $head -> port_list
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\M[^;]*;} $head]
set names [lmap name [split $port_list ,] { string trim $name }]

set wrapper $::env(VIEWS_COMPARE_DIR)/model_$run.v
set out [open $wrapper w]
puts $out "module views_probe ([join $names {, }]);"
foreach declaration $declarations {
    puts $out "  [string trim $declaration]"
}
puts $out "  algedi_sdc u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(VIEWS_LIB_OUT)
read_verilog $wrapper
link_design views_probe

set handle [open $block_table]
set block {}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "period"} {
        create_clock -name [lindex $fields 1] -period [lindex $fields 2] [get_ports [lindex $fields 1]]
    } else {
        dict set block [lindex $fields 1] [lrange $fields 2 end]
    }
}
close $handle
set_propagated_clock [all_clocks]
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name $clock }]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]
set_load 5 [all_outputs]
constrain_probes

# The top's own derates, as the functional constraints set them for the block's cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Each port, and for each group of ports the worst of the model and of the block with the top's
# derates, where the block's worst lies and the largest difference of any one port
set model [measure]
set out [open $::env(VIEWS_COMPARE_DIR)/compare_$run.tsv w]
set summary [open $::env(VIEWS_COMPARE_DIR)/summary_$run.txt w]
puts $out [join {mode corner port clock kind model block model_plain block_plain} \t]
puts $summary [join {mode corner ports kind model block at largest_difference count model_plain block_plain} \t]
foreach {direction pattern clock except} $probes {
    set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach kind $kinds index {0 1} {
        set rows {}
        foreach port [probe_ports $direction $pattern $except] {
            set name [get_full_name $port]
            set model_figures [concat [dict get $model $name 0] [dict get $model $name 1]]
            set block_figures [dict get $block $name]
            if {[llength $model_figures] != 4 || [llength $block_figures] != 4} continue
            set row [list $name]
            foreach at [list [expr {$index + 2}] $index] {
                lappend row [lindex $model_figures $at] [lindex $block_figures $at]
            }
            lappend rows $row
            puts $out [join [list $mode $corner $name $clock $kind {*}[lmap value [lrange $row 1 end] { format %.1f $value }]] \t]
        }
        if {![llength $rows]} {
            error "no port of $pattern has paths at $corner"
        }
        set order [expr {$kind eq "early" ? "-increasing" : "-decreasing"}]
        set worst [lindex [lsort -real $order -index 2 $rows] 0]
        set model_worst [lindex [lsort -real $order -index 1 $rows] 0 1]
        set largest [tcl::mathfunc::max {*}[lmap row $rows { expr {abs([lindex $row 1] - [lindex $row 2])} }]]
        set plain [list [lindex [lsort -real $order -index 3 $rows] 0 3] [lindex [lsort -real $order -index 4 $rows] 0 4]]
        puts $summary [join [list $mode $corner $pattern $kind [format %.1f $model_worst] [format %.1f [lindex $worst 2]] [lindex $worst 0] \
            [format %.1f $largest] [llength $rows] {*}[lmap value $plain { format %.1f $value }]] \t]
    }
}
close $out
close $summary
