# Setup and hold slack through the pins that an ECO changed, on one layout at one corner

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lib [required_env SLACK_LIBS] {
  read_liberty $lib
}
read_def [required_env SLACK_DEF]

# Parasitics and constraints as sign-off reads them
set spef [required_env SLACK_SPEF]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
source [required_env SLACK_SDC]

# Worst slack of the paths through each pin, in the libraries' unit (ps); a pin that no timed path
# crosses reads INF.
proc slack {pin property} {
  set value [get_property $pin $property]
  if {$value == "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.1f $value]
}

set out [open [required_env SLACK_OUT] w]
puts $out [join {layout corner kind pin setup_ps hold_ps} \t]
set file [open [required_env SLACK_POINTS]]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin == ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin == ""} {
    error "no pin $name in [required_env SLACK_DEF]"
  }
  puts $out [join [list $::env(SLACK_LAYOUT) $::env(SLACK_CORNER) $kind $name [slack $pin slack_max] [slack $pin slack_min]] \t]
}
close $file
close $out

report_worst_slack -max
report_worst_slack -min
