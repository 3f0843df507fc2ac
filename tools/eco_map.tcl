# Patch logic of a metal-only ECO in the functions of the spare cells alone

# Module, its Verilog and the netlist to write, from eco/eco_patch.py
lassign $argv top source netlist
set_thread_count $::env(TOOL_THREADS)

# LVT logic only, since the spares are LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
             asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/$lib
}

# Spare functions
# A tie cell could stand for a constant, but spares give no tie cell to logic, so constants stay as assigns.
set_dont_use *
unset_dont_use [list INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L \
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x2_ASAP7_75t_L]
set_port_buffer -none

read_rtl -top $top $source
link_design $top
synthesize -goal area -effort max
write_netlist -noattr $netlist
report_cell_usage > [file rootname $netlist].cells.txt
