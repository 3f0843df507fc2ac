# algedi_sdc scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the test mode is held high for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: both resets are held inactive while the chains shift, because with the synchronizers
# bypassed a reset would clear the shifted data.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Ports on core_clk
# Chain 15 runs on reg_clk, the other fifteen on core_clk.
set core_inputs [get_ports {core0_* core1_* core2_* core3_* l2_* core_rst_n scan_en test_mode} -filter "direction == input"]
set core_inputs [concat $core_inputs [get_ports scan_in[*] -filter "name != scan_in\[15\]"]]
set core_outputs [get_ports {core0_* core1_* core2_* core3_* l2_*} -filter "direction == output"]
set core_outputs [concat $core_outputs [get_ports scan_out[*] -filter "name != scan_out\[15\]"]]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on reg_clk, scan chain 15 among them
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[15]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Register block crossings
# No chain crosses between the clocks, but the functional synchronizer paths stay in the netlist.
# Both clocks are asynchronous in shift too, so one core_clk period bounds every path between them.
set crossing_bound 10000
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound the other way, from the core side of the handshake into reg_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks means nothing, the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks means nothing, the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
