# A Liberty model of one mode and corner against the block's own timing there
# Run first by openroad with VIEWS_SIDE=block on the routed layout, then by sta with VIEWS_SIDE=model on
# the model, with VIEWS_MODE, VIEWS_CORNER, VIEWS_LIBS, VIEWS_ARCS, VIEWS_BLOCK_TABLE and VIEWS_COMPARE_DIR
# in the environment for both.

set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set run ${mode}_$corner
set block_table $::env(VIEWS_BLOCK_TABLE)

# Every port with an arc in the model is a probe, timed from its clock's edge at the clock port, which
# is where the model's arcs start: an input's setup and hold against that edge, an output's latest and
# earliest arrival after it. The arcs file lists each port, its direction, clock and kinds of figure.
# The resets are asynchronous. The block bounds them from their ports by set_max_delay, with no clock
# relation, so the setup arcs that the model gives them do not compare with any figure of the block.
set asynchronous {core_rst_n reg_rst_n}
set probes {}
set handle [open $::env(VIEWS_ARCS)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name direction clock kinds
    if {$name in $asynchronous} {
        puts "not compared: $name $kinds against $clock, an asynchronous input"
        continue
    }
    lappend probes $name $direction $clock [split $kinds ,]
}
close $handle
if {![llength $probes]} {
    error "no arcs in $::env(VIEWS_ARCS)"
}

proc constrain_probes {} {
    set_clock_uncertainty 0 [all_clocks]
    foreach {name direction clock kinds} $::probes {
        set port [get_ports $name]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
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

# Setup and hold of an input, or latest and earliest arrival of an output, in ps, for the kinds of
# figure that the model has an arc for. A kind without a path stays empty.
proc figures {port period kinds} {
    set found {}
    foreach kind $kinds {
        set side [expr {$kind in {setup late} ? "max" : "min"}]
        set slack [worst_slack $port $side]
        if {$slack eq "" || $slack eq "INF"} {
            dict set found $kind ""
            continue
        }
        dict set found $kind [expr {$kind eq "early" ? $slack : $kind eq "hold" ? -$slack : $period - $slack}]
    }
    return $found
}

# Every probe port with the derates in force, then without any
proc measure {} {
    set found {}
    foreach derated {1 0} {
        if {!$derated} {
            unset_timing_derate
        }
        foreach {name direction clock kinds} $::probes {
            set period [get_property [get_clocks $clock] period]
            dict set found $name $derated [figures [get_ports $name] $period $kinds]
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
    # The models are written without a driver on the clock ports, but a top drives them, and the block's
    # port net then loads the driver as the model's pin capacitance does not. Both sides are therefore
    # measured with the BUFx2 of the block's constraints on the clock ports too.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports [lmap clock [all_clocks] { get_full_name $clock }]]
    constrain_probes
    read_spef $::env(VIEWS_SPEF)

    set out [open $block_table w]
    foreach clock [all_clocks] {
        puts $out [join [list period [get_full_name $clock] [get_property $clock period]] \t]
    }
    dict for {name values} [measure] {
        dict for {kind value} [dict get $values 1] {
            puts $out [join [list port $name $kind $value [dict get $values 0 $kind]] \t]
        }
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
        dict set block [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
    }
}
close $handle
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
constrain_probes

# The top's own derates, as the functional constraints set them for the block's cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Each arc, and for each group of ports the worst of the model and of the block with the top's derates,
# where the block's worst lies and the largest difference of any one port. An arc with a path on one
# side only is an error, since the model would then hold an arc that the block has not got, or lack one.
set model [measure]
set out [open $::env(VIEWS_COMPARE_DIR)/compare_$run.tsv w]
set summary [open $::env(VIEWS_COMPARE_DIR)/summary_$run.txt w]
puts $out [join {mode corner port clock kind model block model_plain block_plain} \t]
puts $summary [join {mode corner ports kind model block at largest_difference count model_plain block_plain} \t]
set groups {}
set missing {}
foreach {name direction clock kinds} $probes {
    regsub -all {\[\d+\]} $name {[*]} group
    foreach kind $kinds {
        lassign [dict get $block $name $kind] block_derated block_plain
        set model_derated [dict get $model $name 1 $kind]
        set model_plain [dict get $model $name 0 $kind]
        set empty [lmap value [list $model_derated $block_derated $model_plain $block_plain] { expr {$value eq ""} }]
        if {"1" in $empty} {
            if {"0" in $empty} {
                lappend missing "$name $kind"
            }
            continue
        }
        set row [list $name $model_derated $block_derated $model_plain $block_plain]
        dict lappend groups [list $group $clock $kind] $row
        puts $out [join [list $mode $corner $name $clock $kind {*}[lmap value [lrange $row 1 end] { format %.3f $value }]] \t]
    }
}
close $out
if {[llength $missing]} {
    error "[llength $missing] arcs have a path on one side only, first [lindex $missing 0]"
}
dict for {key rows} $groups {
    lassign $key group clock kind
    set order [expr {$kind eq "early" ? "-increasing" : "-decreasing"}]
    set worst [lindex [lsort -real $order -index 2 $rows] 0]
    set model_worst [lindex [lsort -real $order -index 1 $rows] 0 1]
    set largest [tcl::mathfunc::max {*}[lmap row $rows { expr {abs([lindex $row 1] - [lindex $row 2])} }]]
    set plain [list [lindex [lsort -real $order -index 3 $rows] 0 3] [lindex [lsort -real $order -index 4 $rows] 0 4]]
    puts $summary [join [list $mode $corner $group $kind [format %.1f $model_worst] [format %.1f [lindex $worst 2]] [lindex $worst 0] \
        [format %.1f $largest] [llength $rows] {*}[lmap value $plain { format %.1f $value }]] \t]
}
close $summary
