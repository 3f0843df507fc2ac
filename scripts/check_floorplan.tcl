# Floorplan and scan check of a placed DEF (PLACED_DEF) against the flow settings (LAYOUT_CONFIG)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc config_value {name} {
  global config_text
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*?)\\s*$" $config_text -> value]} {
    error "$name is not set in $::env(LAYOUT_CONFIG)"
  }
  return $value
}

proc micron {dbu_value} {
  global dbu
  return [expr {double($dbu_value) / $dbu}]
}

proc clock_port {net} {
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
        if {$input == "NULL"} {
          set input [[$iterm getInst] findITerm A]
        }
      }
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follows a net through buffers to its loads on the given pin name
proc loads_through_buffers {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == $pin_name} {
        lappend found $inst
      } elseif {$pin == "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] == "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc check {} {
  global config_text dbu failures

  set file [open $::env(LAYOUT_CONFIG)]
  set config_text [read $file]
  close $file

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $::env(PLACED_DEF)

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Settings
  if {[config_value MAX_ROUTING_LAYER] != "M7"} {
    fail "MAX_ROUTING_LAYER is [config_value MAX_ROUTING_LAYER], not M7"
  }
  if {[config_value MIN_ROUTING_LAYER] != "M2"} {
    fail "MIN_ROUTING_LAYER is [config_value MIN_ROUTING_LAYER], not M2"
  }
  set target [config_value FLOORPLAN_UTILIZATION]
  set halo [config_value MACRO_ROWS_HALO_X]
  set aspect [config_value FLOORPLAN_ASPECT]
  set tag_side [config_value FLOORPLAN_TAG_SIDE]
  set tag_pins [config_value FLOORPLAN_TAG_PINS]

  # Outline and utilization
  # Placement repairs and the scan_en tree may raise utilization by up to 5 points over the start.
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - $aspect) > 0.02} {
    fail [format "die is %.1f x %.1f um, ratio %.3f against %s" [micron [$die dx]] [micron [$die dy]] $ratio $aspect]
  }
  set cell_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    if {[$master isBlock]} {
      lappend macros $inst
    }
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
  puts [format "die %.3f x %.3f um, utilization %.1f%%" [micron [$die dx]] [micron [$die dy]] [expr {100 * $utilization}]]
  if {$utilization < $target - 0.02 || $utilization > $target + 0.05} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * ($target - 0.02)}] [expr {100 * ($target + 0.05)}]]
  }

  # Macros
  set data {}
  set tags {}
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[regexp {u_data_bank_(\d)\W+u_sram_(lo|hi)\W+u_macro$} $name -> bank half]} {
      dict set data $bank $half $inst
      set expected [expr {$half == "lo" ? "MY" : "R0"}]
    } elseif {[regexp {u_tag_pipe_(\d)\W+u_tag_sram\W+u_macro$} $name -> half]} {
      dict set tags $half $inst
      set expected [expr {($half == 0) == ($tag_pins == "inward") ? "MY" : "R0"}]
    } else {
      fail "macro $name is not a data or tag macro"
      continue
    }
    if {$orient != $expected} {
      fail "$name is $orient, not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "$name lies outside the die"
    }
    if {[$box yMin] % round(2.16 * $dbu) != 0} {
      fail "$name is at y [micron [$box yMin]], off the 2.16 um grid of rows and M4 tracks"
    }
  }
  if {[dict size $data] != 4 || [dict size $tags] != 2} {
    fail "found [dict size $data] data banks and [dict size $tags] tag macros, not 4 and 2"
  } else {
    set row_y [[[dict get $data 0 lo] getBBox] yMin]
    set previous 0
    foreach bank {0 1 2 3} {
      set lo [[dict get $data $bank lo] getBBox]
      set hi [[dict get $data $bank hi] getBBox]
      if {[$lo yMin] != $row_y || [$hi yMin] != $row_y} {
        fail "bank $bank is not in the bank row"
      }
      set channel [micron [expr {[$hi xMin] - [$lo xMax]}]]
      if {$channel < 16 || $channel > 24} {
        fail "bank $bank channel is $channel um, not about 20"
      }
      if {[$lo xMin] < $previous} {
        fail "bank $bank is not east of bank [expr {$bank - 1}]"
      }
      set previous [$hi xMax]
    }
    set tag_west [[dict get $tags 0] getBBox]
    set tag_east [[dict get $tags 1] getBBox]
    set row_top [[[dict get $data 0 lo] getBBox] yMax]
    if {$tag_side == "north"} {
      set beside [expr {[$tag_west yMin] >= $row_top && [$tag_east yMin] >= $row_top}]
    } else {
      set beside [expr {[$tag_west yMax] <= $row_y && [$tag_east yMax] <= $row_y}]
    }
    if {[$tag_west xMax] >= [$tag_east xMin] || !$beside} {
      fail "tag macros are not side by side $tag_side of the bank row"
    }
  }

  # Keep-outs
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out x1 y1 x2 y2 name
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        if {$intruders < 5} {
          fail "[$inst getName] lies within $halo um of $name"
        }
        incr intruders
      }
    }
  }
  if {$intruders >= 5} {
    fail "$intruders cells in all lie within the macros' keep-outs"
  }

  # Pins
  set sides {
    {^core[01]_} left
    {^core[23]_} right
    {^l2_} top
    {^(reg_|scan_|test_mode$|core_clk$|core_rst_n$|reg_clk$|reg_rst_n$)} bottom
  }
  set m7_level [[$tech findLayer M7] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] != "M9"} {
            fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    set side ""
    foreach {pattern edge} $sides {
      if {[regexp $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side == ""} {
      fail "port $name has no side"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "port $name has no pin"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $m7_level || [$layer getRoutingLevel] < 2} {
          fail "port $name is on [$layer getName]"
        }
        set on_side [dict create \
          left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
          bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
        if {![dict get $on_side $side]} {
          fail "port $name is not on the $side edge"
        }
      }
    }
  }

  # M7 reservation
  # The block's M7 tracks are two patterns of three pitches, one pitch apart, and the third is free.
  set m7 [$tech findLayer M7]
  set pitch [$m7 getPitch]
  set grid [$block findTrackGrid $m7]
  set starts {}
  if {$grid == "NULL" || [$grid getNumGridPatternsX] != 2} {
    fail "M7 has no grid of two track patterns"
  } else {
    foreach index {0 1} {
      lassign [$grid getGridPatternX $index] start count step
      if {$step != 3 * $pitch} {
        fail "M7 track pattern $index steps [micron $step] um, not 3 x [micron $pitch] um"
      }
      lappend starts $start
    }
    lassign [lsort -integer $starts] first second
    if {$second - $first != $pitch} {
      fail "M7 track patterns start [micron [expr {$second - $first}]] um apart, not one pitch"
    }
    set reserved [expr {$first + 2 * $pitch}]
    set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set m7_shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] != $m7} {
            continue
          }
          incr m7_shapes
          set phase [expr {([$box xMin] - $reserved) % (3 * $pitch)}]
          set near [expr {$reserved + ([$box xMin] - $reserved) - $phase}]
          foreach track [list $near [expr {$near + 3 * $pitch}]] {
            if {[$box xMin] < $track + $keep && [$box xMax] > $track - $keep} {
              fail "[$net getName] has an M7 shape at x [micron [$box xMin]] on the reserved track at [micron $track]"
            }
          }
        }
      }
    }
    puts "M7: $m7_shapes supply landings, reserved tracks from [micron $reserved] um every [micron [expr {3 * $pitch}]] um"
  }

  # Top layers carry supply only
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $m7_level} {
          fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
      fail "power grid of $supply: $message"
    }
  }

  # Scan chains
  set scan_en [$block findBTerm scan_en]
  if {$scan_en == "NULL"} {
    error "there is no port scan_en"
  }
  set scan_en [$scan_en getNet]
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
      fail "[$inst getName] is a $master, not a scan flop"
    } elseif {[regexp {^SDF} $master]} {
      dict set scan_flops $inst 0
    }
  }
  foreach inst [loads_through_buffers $scan_en SE] {
    if {[dict exists $scan_flops $inst]} {
      dict set scan_flops $inst 1
    }
  }
  set without_enable 0
  dict for {inst enabled} $scan_flops {
    if {!$enabled} {
      incr without_enable
    }
  }
  if {$without_enable > 0} {
    fail "$without_enable scan flops have SE off scan_en"
  }
  set in_chain [dict create]
  for {set index 0} {$index < 16} {incr index} {
    set flop ""
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port == "NULL"} {
      fail "there is no port scan_in\[$index\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    while {1} {
      set next [loads_through_buffers $net SI]
      if {[llength $next] != 1} {
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $in_chain $flop]} {
        fail "chain $index runs into chain [dict get $in_chain $flop] at [$flop getName]"
        break
      }
      dict set in_chain $flop $index
      lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
      set net [[$flop findITerm QN] getNet]
      incr length
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$index == 15 ? "reg_clk" : "core_clk"}]
    if {$length == 0 || ![reaches_port $net "scan_out\[$index\]"]} {
      fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\] ($length flops)"
    } elseif {$clocks != $expected} {
      fail "chain $index runs on $clocks, not $expected"
    } elseif {[regexp {^(.*\Wu_sync\w*\W)} [$flop getName] -> prefix]} {
      foreach load [loads_through_buffers $net D] {
        if {[string first $prefix [$load getName]] == 0} {
          fail "chain $index ends on the synchronizer's first stage [$flop getName]"
        }
      }
    }
    puts "chain $index: $length flops on $clocks"
  }
  if {[dict size $in_chain] != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - [dict size $in_chain]}] scan flops are in no chain"
  }
}

if {[catch check message]} {
  puts "FAIL: the check could not run: $message"
  exit 1
}
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
exit 0
