# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The flow's stages bar the weak fractional cells each time they load the design, and so must this one,
# or the repair rebuffers long nets with them.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] repair.tcl]

# Parasitics as sign-off extracts them
# Sign-off extracts with the open extractor, whose wire capacitance reads about 5% under this tool's
# own, so each round writes a DEF, extracts it with flow/extract.tcl and reads the SPEF for each corner.
set ::extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_for_timing {} {
  set ::env(DEF) $::env(RESULTS_DIR)/5_4_eco.def
  set ::env(SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
  write_def $::env(DEF)
  exec $::env(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit $::extract_script > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
  }

  # Port budgets count from the mean clock arrival, so the constraints are read again on the extracted
  # tree, and the SPEF once more for the loads that they set.
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
  }
  set_control_floor
}

# Control groups
# A metal-only ECO hangs spares on the nets in these registers' cones, and the qualification measured
# what such an end then loses (runs/eco_qualification.rst). Their clock pins carry that much more setup
# uncertainty through this stage, so that repair lifts them to ECO_CONTROL_FLOOR and the power recovery
# stops as far above it as above the margin elsewhere. A pin's uncertainty replaces its clock's, so the
# clock's own is read back from one register's slack first.
set ::control_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ *DF*" $::env(ECO_CONTROL_REGISTERS)] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {[get_full_name [get_property $pin clocks]] == "core_clk"} {
    lappend ::control_clock_pins $pin
  }
}
set ::control_extra [expr {$::env(ECO_CONTROL_FLOOR) - $::env(SETUP_SLACK_MARGIN)}]
puts "ECO: [llength $::control_clock_pins] control registers held to a setup floor of $::env(ECO_CONTROL_FLOOR) ps"

proc set_control_floor {} {
  unset_control_floor
  set probe [lindex $::control_clock_pins 0]
  set probe_data [get_pins -of_objects [get_cells -of_objects $probe] -filter "name == D"]
  set slack [get_property $probe_data slack_max]
  set_clock_uncertainty -setup 0 $probe
  set uncertainty [expr {[get_property $probe_data slack_max] - $slack}]
  set_clock_uncertainty -setup [expr {$uncertainty + $::control_extra}] $::control_clock_pins
  set ::control_floor_set 1
  puts "ECO: control registers at [expr {$uncertainty + $::control_extra}] ps of setup uncertainty"
}

proc unset_control_floor {} {
  if {$::control_floor_set} {
    unset_clock_uncertainty -setup $::control_clock_pins
    set ::control_floor_set 0
  }
}
set ::control_floor_set 0

extract_for_timing
report_worst_slack -max
report_worst_slack -min

# Test inputs
# The functional constraints hold scan_en and test_mode at 0, and the timer then gives their nets no
# slew at all. Sign-off checks the slew and load limits on them in every mode, so they are let free
# while those limits are checked and repaired.
set test_inputs [get_ports {scan_en test_mode}]

# Pins and their places for every net, to find the wires that an edit breaks
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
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
# A round runs on a routed setup, slew or capacitance miss, or on hold under the ECO's hold margin. Nets whose pins changed or moved
# lose their wires, and the router then connects them again around the rest. A round's new buffers can
# miss the slew limit once their wires are real, so up to three rounds run.
# The first round also gives the setup slack over ECO_RECOVER_MARGIN back for power: cells are sized
# down and SLVT cells moved to LVT, on extracted wires, and keep their places. The repair takes such a
# step back itself where it would leave a setup miss.
set recovered [expr {!$::env(ECO_RECOVER_POWER)}]
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  unset_case_analysis $test_inputs
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  set_case_analysis 0 $test_inputs
  puts "ECO round $round: setup $setup, hold $hold, slew misses $slew_misses, capacitance misses $capacitance_misses"
  if {$recovered && $setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $slew_misses == 0 && $capacitance_misses == 0} {
    break
  }

  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  if {!$recovered} {
    # The clock tree keeps its cells, so that its skew and the hold it gives stay as they are.
    set clock_cells {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] == "CLOCK"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend clock_cells [[$iterm getInst] getName]
          }
        }
      }
    }
    set_dont_touch [get_cells $clock_cells]
    repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_MARGIN) -skip_cell_moves
    unset_dont_touch [get_cells $clock_cells]
    report_worst_slack -max
    report_worst_slack -min
    set recovered 1
  }

  # The margins are sized from the correlation of this stage's figures with sign-off's, which
  # runs/correlation.rst keeps.
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
  repair_timing_helper

  # Timing repair resizes cells down for area, which can leave long nets over the slew limit, so the
  # electrical repair runs last.
  unset_case_analysis $test_inputs
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 $test_inputs
  detailed_placement
  set block [ord::get_db_block]
  set changed 0
  set rewired 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] != $pins} {
      incr changed
      set wire [[$block findNet $name] getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
      }
    }
  }
  # The incremental global route takes the wires off many changed nets itself, so fewer are left here.
  puts "ECO round $round: $changed nets changed, $rewired of them still wired and cleared"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_for_timing
}

# Figures for the correlation with sign-off
unset_control_floor
foreach corner $::env(CORNERS) {
  puts "ECO figures at corner $corner"
  report_check_types -corner $corner -max_delay -min_delay -digits 1
  unset_case_analysis $test_inputs
  report_check_types -corner $corner -max_slew -max_capacitance -digits 1
  set_case_analysis 0 $test_inputs
}

source [file join [file dirname [info script]] pin_metal.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
