# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The flow's stages bar the weak fractional cells each time they load the design, and so must this one,
# or the repair rebuffers long nets with them.
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# Pins and their places for every net, to find the wires that an edit breaks
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Port buffers
# Every port that switches must meet a buffer of its own, and timing repair would otherwise take the
# buffer out where the port's budget allows, so the buffers are held as they are.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "ECO: [llength $port_buffers] port buffers held"

# Repair
# A round runs only on a routed setup, hold, slew or capacitance miss. Nets whose pins changed or moved
# lose their wires, and the router then connects them again around the rest. A round's new buffers can
# miss the slew limit once their wires are real, so up to three rounds run.
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  puts "ECO round $round: setup $setup, hold $hold, slew misses $slew_misses, capacitance misses $capacitance_misses"
  if {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
    break
  }

  set before [net_pins]
  remove_fillers
  global_route -start_incremental

  # The routed hold of the flow's own extraction read up to 10 ps above sign-off's at FF, so the ECO
  # aims further than the earlier stages.
  set ::env(HOLD_SLACK_MARGIN) 15
  repair_timing_helper

  # Timing repair resizes cells down for area, which can leave long nets over the slew limit, so the
  # electrical repair runs last.
  # The flow's wire estimate read some slews about 10% under the sign-off extraction, hence the margins.
  repair_design -slew_margin 30 -cap_margin 20
  detailed_placement
  set block [ord::get_db_block]
  set rewired 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] != $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
      }
    }
  }
  puts "ECO round $round: $rewired nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
