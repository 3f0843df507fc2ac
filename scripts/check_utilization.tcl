# Utilization of a placed or routed DEF (DEF), held to a band around the floorplan target (LAYOUT_CONFIG)

proc micron2 {area} {
  global dbu
  return [expr {double($area) / $dbu / $dbu}]
}

proc check {} {
  global dbu

  set file [open $::env(LAYOUT_CONFIG)]
  set config_text [read $file]
  close $file
  if {![regexp -line {^export FLOORPLAN_UTILIZATION\s*\??=\s*([\d.]+)\s*$} $config_text -> target]} {
    error "FLOORPLAN_UTILIZATION is not set in $::env(LAYOUT_CONFIG)"
  }

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $::env(DEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "the DEF has no core area"
  }

  # Areas by kind
  set area [dict create logic 0.0 tap 0.0 macro 0.0]
  set count [dict create logic 0 tap 0 macro 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind logic
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } elseif {[$master getType] == "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} {
      set kind tap
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
    dict incr count $kind
  }
  if {[dict get $count macro] != 10} {
    error "found [dict get $count macro] macros, not 10"
  }

  set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "core         %10.1f um2" [micron2 $core_area]]
  foreach kind {logic tap macro} {
    puts [format "%-12s %10.1f um2 %6d cells %5.1f%%" $kind [micron2 [dict get $area $kind]] [dict get $count $kind] \
      [expr {100.0 * [dict get $area $kind] / $core_area}]]
  }

  # The macro stack can set the outline above the area rule, which leaves utilization up to 10 points
  # under the target, and repair and the clock tree add up to 5 points over it.
  set low [expr {100 * $target - 10}]
  set high [expr {100 * $target + 5}]
  set passed [expr {$utilization >= $low && $utilization <= $high}]
  puts [format "utilization: %s: %.1f%% of the core, band %.0f%% to %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $utilization $low $high]
  return $passed
}

if {[catch check passed]} {
  puts "utilization: FAIL: the check could not run: $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
