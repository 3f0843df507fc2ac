# Power of every instance of a routed layout at the TT corner, with the activity of every pin from a simulation
# openroad -exit scripts/power_instances.tcl, with PLATFORM_DIR, POWER_LIBS, POWER_DEF, POWER_SPEF, POWER_SDC,
# POWER_ACTIVITY (pin, toggles per ns, duty), POWER_OUT (a folder), POWER_UNANNOTATED_LIMIT (a share) and
# POWER_SUPPLY_VOLTS in the environment

proc fail {message} {
  puts "power_instances: FAIL: $message"
  exit 1
}

foreach name {PLATFORM_DIR POWER_LIBS POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT
              POWER_UNANNOTATED_LIMIT POWER_SUPPLY_VOLTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# Layout, libraries and parasitics
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
foreach file [concat $lefs $::env(POWER_LIBS) [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)]] {
  if {![file readable $file]} { fail "$file not found" }
}
foreach lef $lefs { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Port drivers and loads, from the functional constraints
# Only these lines are taken, in the constraints' units. With a clock defined the timer takes the clock's own
# activity over the simulation's on every pin that it reaches, so no clock is defined.
set sdc [open $::env(POWER_SDC)]
set port_lines 0
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval $line
    incr port_lines
  }
}
close $sdc
if {$port_lines == 0} { fail "no set_driving_cell or set_load in $::env(POWER_SDC)" }

# Activity
set_cmd_units -time ns -capacitance pF
array set pin_of {}
array set simulated {}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set pin_of([string map {\\ {}} [get_full_name $pin]]) $pin
  }
}
set stream [open $::env(POWER_ACTIVITY)]
set lines 0
set applied 0
while {[gets $stream line] >= 0} {
  incr lines
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    fail "$::env(POWER_ACTIVITY) line $lines: cannot read '$line'"
  }
  lassign $fields name density duty
  if {![info exists pin_of($name)] || [info exists simulated($name)]} continue
  set_power_activity -pins $pin_of($name) -density $density -duty $duty
  set simulated($name) 1
  incr applied
}
close $stream
puts "power_instances: $applied pins set from $lines lines of [file tail $::env(POWER_ACTIVITY)]"

file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/instances.tsv w]
set left [open $::env(POWER_OUT)/unannotated.txt w]
set unknown [open $::env(POWER_OUT)/origin_unknown.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
set origins [dict create]
set scene [sta::cmd_scene]
set flops [all_registers -cells -edge_triggered]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $table [join [concat [list [string map {\\ {}} [get_full_name $inst]] $cell] $power] \t]
  set lib_cell [get_property $inst liberty_cell]
  if {$lib_cell eq ""} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "user"} { puts $unknown [get_full_name $pin] }
    if {![info exists simulated([string map {\\ {}} [get_full_name $pin]])]} {
      incr unannotated
      puts $left [get_full_name $pin]
    }
  }
}
close $table
close $left
close $unknown

set share [expr {$pins ? double($unannotated) / $pins : 1.0}]
puts [format "power_instances: %d pins of cells, %d without activity from %s (%.2f%%)" \
  $pins $unannotated [file tail $::env(POWER_ACTIVITY)] [expr {100.0 * $share}]]
puts "power_instances: origins that the timer reports: $origins (other than user in origin_unknown.txt)"
report_power > $::env(POWER_OUT)/report_power.txt

# Flops with the clock alone
# Every pin of a flop but its clock is held still, so its internal power is what each clock edge costs when
# the data holds. The clock pin's load is kept as well, to add the share of the clock net that it draws.
set volts $::env(POWER_SUPPLY_VOLTS)
set out [open $::env(POWER_OUT)/flops.tsv w]
puts $out "instance\tclock_pin\toutput_pin\tclock_origin\toutput_origin\tinternal_w\tclock_only_internal_w\tclock_pin_pf\tvolts"
set rows {}
foreach inst $flops {
  set clock ""
  set output ""
  set still {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin is_clock]} {
      set clock $pin
    } elseif {$direction eq "output"} {
      set output $pin
      lappend still $pin
    } elseif {$direction eq "input"} {
      lappend still $pin
    }
  }
  if {$clock eq "" || $output eq ""} { fail "no clock or output pin on [get_full_name $inst]" }
  set origins [list [lindex [get_property $clock activity] 2] [lindex [get_property $output activity] 2]]
  lappend rows [list $inst $clock $output $still [lindex [sta::instance_power $inst $scene] 0] $origins]
}
foreach row $rows {
  set_power_activity -pins [lindex $row 3] -density 0 -duty 0.5
}
foreach row $rows {
  lassign $row inst clock output still internal origins
  lassign $origins clock_origin output_origin
  set clock_only [lindex [sta::instance_power $inst $scene] 0]
  set clock_name [lindex [split [get_full_name $clock] /] end]
  set output_name [lindex [split [get_full_name $output] /] end]
  set load ""
  foreach lib_pin [get_lib_pins -of_objects [get_property $inst liberty_cell]] {
    if {[get_name $lib_pin] eq $clock_name} { set load [get_property $lib_pin capacitance] }
  }
  if {$load eq ""} { fail "no Liberty capacitance of $clock_name on [get_full_name $inst]" }
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $clock_name $output_name \
    $clock_origin $output_origin $internal $clock_only $load $volts] \t]
}
close $out
puts "power_instances: [llength $rows] flops written"

if {$share > $::env(POWER_UNANNOTATED_LIMIT)} {
  fail [format "%.2f%% of pins have no activity from the SAIF, more than %.2f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $::env(POWER_UNANNOTATED_LIMIT)}]]
}
puts "power_instances: wrote $::env(POWER_OUT)"
