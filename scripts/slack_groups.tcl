# Worst setup slack of each port group, clock-gate enable group and named register stage (SS corner)

foreach lib $::env(LIBERTY_EQUIV) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
} elseif {[catch {estimate_parasitics -global_routing} message]} {
  puts "slack_groups: no global route in the database ($message), so it runs again"
  global_route
  estimate_parasitics -global_routing
}

# Port budgets count from the clock arrival on these wires, so the constraints come last.
set ::clock_tree_built 1
source $::env(SLACK_SDC)

proc worst {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "slack_groups: $label matches no path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "group\t%s\t%.1f\t%s\t%s" $label $slack $start $end]
}

# Port groups
set core_in [get_ports {core0_* core1_* core2_* core3_*} -filter "direction == input"]
set core_out [get_ports {core0_* core1_* core2_* core3_*} -filter "direction == output"]
worst "core inputs" -from $core_in
worst "core outputs" -to $core_out
worst "L2 inputs" -from [get_ports l2_* -filter "direction == input"]
worst "L2 outputs" -to [get_ports l2_* -filter "direction == output"]
worst "register port inputs" -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
worst "register port outputs" -to [get_ports {reg_ack reg_rdata* reg_error}]

# Clock-gate enables, one group per kind of gate
foreach {label pattern} {
  "enable: data bank output" u_data_bank_*.u_output_gate.u_icg
  "enable: fill slot" u_fill_path.g_slot_data*u_clock_gate.u_icg
  "enable: miss table entry" u_miss_table.g_entry*u_clock_gate.u_icg
  "enable: register block" u_reg_block.*_gate.u_icg
  "enable: request queue payload" u_request_queue_*.g_payload*u_clock_gate.u_icg
  "enable: return wave group" u_return_path_*.g_wave_group*u_clock_gate.u_icg
  "enable: return crossbar" u_return_path_*.u_crossbar_gate.u_icg
  "enable: return port" u_return_path_*.u_port_gate.u_icg
  "enable: tag set group" u_tag_pipe_*.g_set_group*u_clock_gate.u_icg
} {
  worst $label -to [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == ENA"]
}

# Register stages
worst "compare stage (from the tag macros)" -from [get_cells u_tag_pipe_*.u_tag_sram.u_macro]
worst "wave counters" -to [get_pins -of_objects [get_cells u_return_path_*.g_wave_group*count*] -filter "name == D"]
worst "return credit grant" -to [get_pins -of_objects [get_cells {u_arbiter.credit*}] -filter "name == D"]
worst "whole design"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
