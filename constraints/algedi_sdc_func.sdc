# algedi_sdc functional mode (ps, fF)

# core_clk
# The speed grade sets the period through CORE_CLK_PERIOD in ps: 909 for 1.1 GHz, 833 for 1.2 GHz.
set core_clk_period 909
if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_clk_period $::env(CORE_CLK_PERIOD)
}
if {![string is integer -strict $core_clk_period] || $core_clk_period <= 0} {
    error "CORE_CLK_PERIOD is $core_clk_period, not a period in ps"
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical timing view, so they take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Functional mode: scan flops take their data input and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test mode is held low in the system.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Core ports
foreach core {0 1 2 3} {
    set inputs [get_ports core${core}_* -filter "direction == input"]
    set outputs [get_ports core${core}_* -filter "direction == output"]
    set_input_delay {*}$core_outside -max 360 $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
    set_output_delay {*}$core_outside -max 360 $outputs
    set_output_delay {*}$core_outside -min 0 $outputs
}

# L2 ports
set l2_inputs [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 500 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Scan chains on core_clk
# Chain 15 runs on reg_clk, the other fifteen on core_clk. Their ports are timed like the functional
# ports of the same clock, because with scan_en low the scan input still reaches a scan flop's SI pin.
set scan_core_inputs [get_ports scan_in[*] -filter "name != scan_in\[15\]"]
set scan_core_outputs [get_ports scan_out[*] -filter "name != scan_out\[15\]"]
set_input_delay {*}$core_outside -max 360 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 360 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

# Register port and scan chain 15
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[15]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Register block crossings
# The request, acknowledge and core reset state cross through two-flop synchronizers, and the
# address, write data and read data that they qualify are held while the handshake is up.
# One core_clk period bounds every path between the clocks, so held data settles in time.
set crossing_bound $core_clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound the other way, from the core side of the handshake into reg_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks means nothing, the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks means nothing, the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous resets
# core_rst_n reaches only the first flop of its two-flop synchronizer, bounded by one core_clk period.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
# reg_rst_n reaches only the first flop of its two-flop synchronizer, bounded by one core_clk period too.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# An asynchronous input has no hold relation to either clock, the synchronizer resolves its edges.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
