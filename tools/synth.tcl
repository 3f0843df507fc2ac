# Synthesis of algedi_sdc

# Top, output folder, functional SDC and RTL files from the Makefile
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $::env(TOOL_THREADS)

# Libraries at the slow corner, in the order of LIBERTY_SS (tools.mk)
foreach lib $::env(LIBERTY_SS) {
    read_liberty $lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef]

# Cells
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, falling-edge flops, flops with
# asynchronous controls and latches are barred. Scan flops come from the layout flow. ICGx1 stays
# usable only because sdc_clock_gate instantiates it, since synthesis gates no clocks of its own.
# The fractional sizes are the platform's own exclusions.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*]
unset_dont_use ICGx1_ASAP7_75t_L

# Registers and polarity
# Registers keep their names and values so that the sign-off check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top $sources
link_design $top

# Clock gates stay as instantiated, also one that is always enabled, and so do the reset bypass cells.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ AO22x1*"]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
