# Hold slack of every register and SRAM input at one corner, with only that corner's libraries loaded
# Both timers run this on the same DEF, parasitics and constraints, so their readings can be set side by side.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lib $::env(CORR_LIBS) {
  read_liberty $lib
}
read_def $::env(CORR_DEF)

# The router tool's timer has no divider command and reads the SPEF's own.
set spef $::env(CORR_SPEF)
if {[info commands sta::set_path_divider] != ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
}
read_spef $spef
if {[info commands sta::set_path_divider] != ""} {
  sta::set_path_divider /
}
set ::clock_tree_built 1
source $::env(CORR_SDC)

proc ps {value} {
  if {$value == "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.3f $value]
}

proc worst_hold {pins} {
  set worst INF
  foreach pin $pins {
    set slack [ps [get_property $pin slack_min]]
    if {$slack != "INF" && ($worst == "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $::env(CORR_OUT) w]
puts $out [join {kind name hold_ps clock_driver clock_arrival_ps clock_slew_ps} \t]

# SRAM macros, with the buffer that clocks each
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  puts $out [join [list macro [get_full_name $macro] [worst_hold $inputs] [get_full_name $driver] \
    [ps [get_property $driver arrival_min_rise]] [ps [get_property $driver slew_min_rise]]] \t]
}

# Register data and scan inputs
foreach register [get_cells -filter "ref_name =~ *DF*" *] {
  set pins [get_pins -of_objects $register -filter "name == D || name == SI"]
  puts $out [join [list register [get_full_name $register] [worst_hold $pins] - - -] \t]
}
close $out

report_worst_slack -min -digits 3
