# Pin sides

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr {double([$die dy]) / $dbu}]
set middle [expr {$height / 2}]

set_io_pin_constraint -pin_names [get_ports core0_*] -region left:$middle-$height
set_io_pin_constraint -pin_names [get_ports core1_*] -region left:0-$middle
set_io_pin_constraint -pin_names [get_ports core2_*] -region right:$middle-$height
set_io_pin_constraint -pin_names [get_ports core3_*] -region right:0-$middle
set_io_pin_constraint -pin_names [get_ports l2_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {reg_* scan_en test_mode core_clk core_rst_n reg_clk reg_rst_n scan_in[15] scan_out[15]}] -region bottom:*

# Scan ports
# Core chains 0 to 14 each take one stretch of the south edge, from west to east. Chain 15 runs on
# reg_clk and goes with the register port.
set width [expr {double([$die dx]) / $dbu}]
set core_chains $::env(SCAN_CHAINS_CORE)
for {set i 0} {$i < $core_chains} {incr i} {
  set begin [expr {($i + 0.25) * $width / $core_chains}]
  set end [expr {($i + 0.75) * $width / $core_chains}]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$i\]" "scan_out\[$i\]"]] -region bottom:$begin-$end
}
