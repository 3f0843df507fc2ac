# A top of two copies of the block, stepped as the chip steps them

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)

# Ports of the block, from the head of its final netlist, which ends at the first wire
set handle [open $::env(VIEWS_NETLIST)]
set head {}
while {[gets $handle line] >= 0 && ![regexp {^\s*wire\M} $line]} {
    append head $line \n
}
close $handle
set declarations {}
foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[^\]]*\])?\s*(\w+)\s*;} $head] {
    lappend declarations $direction $range $name
}
if {![llength $declarations]} {
    error "no port declarations in $::env(VIEWS_NETLIST)"
}

# Netlist
# The copies share scan_en and test_mode. Copy a's scan outputs drive copy b's scan inputs, so the
# chains cross from one copy into the other as they would on the chip. Every other port of a copy is
# a top port of its own, named with the copy's letter, the clocks too: each copy's clock then has a
# driver of its own, as the block's constraints and its clock arrivals assume.
set shared {scan_en test_mode}
set ports {}
set lines {}
set connections {a {} b {}}
foreach {direction range name} $declarations {
    if {$name in $shared} {
        lappend ports $name
        lappend lines "  $direction $name;"
        dict lappend connections a ".$name\($name\)"
        dict lappend connections b ".$name\($name\)"
    } elseif {$name eq "scan_in"} {
        lappend ports $name
        lappend lines "  input $range $name;"
        dict lappend connections a ".$name\($name\)"
        dict lappend connections b ".$name\(scan_link\)"
    } elseif {$name eq "scan_out"} {
        lappend ports $name
        lappend lines "  output $range $name;" "  wire $range scan_link;"
        dict lappend connections a ".$name\(scan_link\)"
        dict lappend connections b ".$name\($name\)"
    } else {
        foreach copy {a b} {
            lappend ports ${copy}_$name
            lappend lines "  $direction $range ${copy}_$name;"
            dict lappend connections $copy ".$name\(${copy}_$name\)"
        }
    }
}
set out [open $::env(TWO_COPIES_NETLIST) w]
puts $out "module algedi_sdc_two_copies ([join $ports {, }]);"
puts $out [join $lines \n]
foreach copy {a b} {
    puts $out "  algedi_sdc u_copy_$copy ([join [dict get $connections $copy] {, }]);"
}
puts $out "endmodule"
close $out

read_verilog $::env(TWO_COPIES_NETLIST)
link_design algedi_sdc_two_copies

# Placement
# Copy a sits at the origin and copy b one step away, both unturned.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster algedi_sdc]
set step_x [expr {round($::env(TWO_COPIES_STEP_X) * $microns)}]
set step_y [expr {round($::env(TWO_COPIES_STEP_Y) * $microns)}]
$block setDieArea [odb::new_Rect 0 0 [expr {$step_x + [$master getWidth]}] [expr {$step_y + [$master getHeight]}]]
foreach {name x y} [list u_copy_a 0 0 u_copy_b $step_x $step_y] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setOrigin $x $y
    $inst setPlacementStatus FIRM
}
write_def $::env(TWO_COPIES_DEF)
puts "two copies: u_copy_b stepped [expr {double($step_x) / $microns}] um in x and [expr {double($step_y) / $microns}] um in y"
