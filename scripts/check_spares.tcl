# Spare cells of a placed or routed DEF (SPARES_DEF) against the cluster plan and SPARE_REACH (LAYOUT_CONFIG)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc config_value {name} {
  global config_text
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*?)\\s*$" $config_text -> value] || $value == ""} {
    error "$name is not set in $::env(LAYOUT_CONFIG)"
  }
  return $value
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc micron {dbu_value} {
  global dbu
  return [expr {double($dbu_value) / $dbu}]
}

proc count {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} number
  return $number
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc net_name {net} {
  return [expr {$net == "NULL" ? "" : [$net getName]}]
}

# Last part of a register name, as flow/spares.tcl takes it
proc register_base {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return [lindex [split $name .] end]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc through_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Back from a net through buffers and inverters to a port or to the first other driver
# Gives "port NAME {} INVERSIONS", "pin MASTER PIN INVERSIONS" or "none".
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 100 && $net != "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName] {} $inversions]
      }
    }
    set iterm [driver $net]
    if {$iterm == "NULL"} {
      return none
    }
    set inst [$iterm getInst]
    if {![through_cell $inst]} {
      return [list pin [[$inst getMaster] getName] [[$iterm getMTerm] getName] $inversions]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# The repair buffers the scan_en tree with inverter pairs as well, so an even count passes as a buffer.
proc buffered_from {net port} {
  lassign [source_of $net] kind name pin inversions
  return [expr {$kind == "port" && $name == $port && $inversions % 2 == 0}]
}

# Forward from a net through buffers and inverters: does it reach a scan flop's SI or a scan_out port?
proc feeds_scan {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        return 1
      }
      if {$pin == "A" && [through_cell $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Cluster plan: role, cell, function, inputs on the tie-low net, outputs left open
set spare_mix {
  inv_0   INVx2   inverter      A             Y
  inv_1   INVx2   inverter      A             Y
  buf_0   BUFx2   buffer        A             Y
  nand2_0 NAND2x2 NAND2         {A B}         Y
  nand2_1 NAND2x2 NAND2         {A B}         Y
  nor2_0  NOR2x2  NOR2          {A B}         Y
  nor2_1  NOR2x2  NOR2          {A B}         Y
  aoi22_0 AOI22x1 AOI22         {A1 A2 B1 B2} Y
  oai22_0 OAI22x1 OAI22         {A1 A2 B1 B2} Y
  xor2_0  XOR2x2  XOR2          {A B}         Y
  ao22_0  AO22x2  AO22          {A1 A2 B1 B2} Y
  flop_0  SDFHx1  {scan flop}   D             {}
  tiehi   TIEHIx1 {tie high}    {}            H
  tielo   TIELOx1 {tie low}     {}            {}
}
set library_suffix _ASAP7_75t_L
set plan [dict create]
foreach {role cell function inputs outputs} $spare_mix {
  dict set plan $role [list $cell $function $inputs $outputs]
}

proc check {} {
  global config_text dbu failures spare_mix plan library_suffix summary

  # Settings and inputs
  set file [open [required_env LAYOUT_CONFIG]]
  set config_text [read $file]
  close $file
  regsub -all {\\\n\s*} $config_text { } config_text
  set reach_um [config_value SPARE_REACH]
  set data_patterns [config_value SPARE_DATA_REGISTERS]
  if {![string is double -strict $reach_um] || $reach_um <= 0} {
    error "SPARE_REACH is '$reach_um', not a distance in um"
  }

  set def [required_env SPARES_DEF]
  set table_path [required_env SPARES_TABLE]
  if {![file readable $def]} {
    error "no DEF $def"
  }

  # A spare that an ECO took on purpose is listed in SPARES_USED. Its connections are not judged, and its
  # cluster still counts as full for the reach, since the clusters were sized as released.
  set used [dict create]
  if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) != ""} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
      set line [string trim $line]
      if {$line != ""} {
        dict set used $line 1
      }
    }
    close $file
  }

  set platform [required_env FLOW_HOME]/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $def

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]

  # Clusters
  # A cluster is known by any of its cells or its tie-low net, and the numbers run from 00 without a gap,
  # so a cluster that lost every cell still shows as long as a later one is left.
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> number role]} {
      lappend numbers $number
      if {![dict exists $plan $role]} {
        fail "[$inst getName] is not a cell of the cluster plan"
      }
    }
  }
  if {[llength $numbers] == 0} {
    error "there is no spare cell in $def"
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_([0-9]+)_low$} [$net getName] -> number]} {
      lappend numbers $number
    }
  }
  set last [tcl::mathfunc::max {*}[lmap number $numbers {scan $number %d}]]
  set clusters {}
  for {set index 0} {$index <= $last} {incr index} {
    lappend clusters [format %02d $index]
  }
  dict for {name flag} $used {
    if {![regexp {^spare_([0-9]+)_(.*)$} $name -> number role] || [lsearch -exact $clusters $number] < 0 \
        || ![dict exists $plan $role]} {
      fail "SPARES_USED names $name, which is not a planned spare"
    }
  }

  set scan_en [$block findBTerm scan_en]
  set core_clk [$block findBTerm core_clk]
  if {$scan_en == "NULL" || $core_clk == "NULL"} {
    error "the DEF has no port scan_en or core_clk"
  }

  # Every spare
  set rows {}
  set spare_count 0
  set flop_count 0
  set full {}
  foreach number $clusters {
    set prefix spare_$number
    set low_name ${prefix}_low
    set low [$block findNet $low_name]
    set cluster_full 1

    # Tie-low net
    set tie_good 0
    if {$low == "NULL"} {
      fail "$low_name is missing"
    } else {
      set drivers {}
      foreach iterm [$low getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$low getBTerms] {
        lappend drivers "port [$bterm getName]"
      }
      if {$drivers == [list ${prefix}_tielo/L]} {
        set tie_good 1
      } elseif {$drivers == {}} {
        fail "$low_name is driven by nothing, not by ${prefix}_tielo/L"
      } else {
        fail "$low_name is driven by [join $drivers {, }], not by ${prefix}_tielo/L alone"
      }
    }

    foreach {role cell function inputs outputs} $spare_mix {
      set name ${prefix}_$role
      set planned $cell$library_suffix
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        fail "$name is missing (taken by a repair)"
        lappend rows [list $name $number $role $function - - - missing]
        set cluster_full 0
        continue
      }
      incr spare_count
      if {$role == "flop_0"} {
        incr flop_count
      }
      set master [[$inst getMaster] getName]
      lassign [centre $inst] x y
      set row [list $name $number $role $function $master [format %.3f [micron $x]] [format %.3f [micron $y]]]
      set reasons {}

      if {$master != $planned} {
        fail "$name is $master, not $planned (taken by a repair)"
        lappend reasons "master $master, not $planned"
      } elseif {[dict exists $used $name]} {
        lappend rows [concat $row [list "used by ECO"]]
        continue
      } else {
        # Ties
        foreach pin $inputs {
          set net [[$inst findITerm $pin] getNet]
          if {$net == "NULL"} {
            fail "$name/$pin lost its tie: on no net"
            lappend reasons "$pin lost its tie"
          } elseif {[$net getName] != $low_name} {
            fail "$name/$pin lost its tie: on net [$net getName], not $low_name"
            lappend reasons "$pin lost its tie"
          } elseif {!$tie_good && "tie net not driven by ${prefix}_tielo alone" ni $reasons} {
            lappend reasons "tie net not driven by ${prefix}_tielo alone"
          }
        }

        # Open outputs
        foreach pin $outputs {
          set net [[$inst findITerm $pin] getNet]
          if {$net != "NULL"} {
            fail "$name/$pin drives net [$net getName]"
            lappend reasons "$pin drives a net"
          }
        }

        # Tie-low cell, whose net holds only the cluster's own inputs
        if {$role == "tielo"} {
          set net [[$inst findITerm L] getNet]
          if {[net_name $net] != $low_name} {
            fail "$name/L is on [expr {$net == "NULL" ? {no net} : "net [$net getName]"}], not $low_name"
            lappend reasons "L off $low_name"
          } else {
            foreach iterm [$net getITerms] {
              set load [$iterm getInst]
              set pin [[$iterm getMTerm] getName]
              if {[$iterm isOutputSignal] || [dict exists $used [$load getName]]} {
                continue
              }
              if {![regexp "^${prefix}_(.*)$" [$load getName] -> load_role] || ![dict exists $plan $load_role] \
                  || $pin ni [lindex [dict get $plan $load_role] 2]} {
                fail "$name also ties [plain_name [$load getName]]/$pin"
                lappend reasons "ties [plain_name [$load getName]]/$pin"
              }
            }
          }
        }

        # Scan flop
        if {$role == "flop_0"} {
          if {![buffered_from [[$inst findITerm CLK] getNet] core_clk]} {
            fail "$name/CLK is not reached from core_clk"
            lappend reasons "CLK off core_clk"
          }
          if {![buffered_from [[$inst findITerm SE] getNet] scan_en]} {
            fail "$name/SE is not reached from scan_en through buffers"
            lappend reasons "SE off scan_en"
          }
          lassign [source_of [[$inst findITerm SI] getNet]] kind from pin
          if {!($kind == "port" && [string match {scan_in\[*\]} $from]) \
              && !($kind == "pin" && [regexp {^SDF} $from] && $pin == "QN")} {
            fail "$name/SI is not driven from a scan chain"
            lappend reasons "SI off the chain"
          }
          if {![feeds_scan [[$inst findITerm QN] getNet]]} {
            fail "$name/QN does not load a scan chain"
            lappend reasons "QN off the chain"
          }
        }
      }

      if {$reasons == {}} {
        lappend rows [concat $row [list free]]
      } else {
        lappend rows [concat $row [list [join $reasons {; }]]]
        set cluster_full 0
      }
    }

    # The Manhattan distance to a cluster's farthest cell is the largest of four diagonal sums, so a full
    # cluster keeps only the four extremes of its cell centres.
    if {$cluster_full} {
      set extremes {}
      foreach {role cell function inputs outputs} $spare_mix {
        lassign [centre [$block findInst ${prefix}_$role]] x y
        set corners [list [expr {-$x - $y}] [expr {-$x + $y}] [expr {$x - $y}] [expr {$x + $y}]]
        if {$extremes == {}} {
          set extremes $corners
        } else {
          set extremes [lmap old $extremes new $corners {expr {max($old, $new)}}]
        }
      }
      lappend full [list $number {*}$extremes]
    }
  }

  # Table
  file mkdir [file dirname $table_path]
  set file [open $table_path w]
  puts $file [join {instance cluster role function master x_um y_um state} \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file

  # Reach of the control registers
  set registers 0
  set farthest {}
  set farthest_distance -1
  set out_of_reach 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* $name]} {
      continue
    }
    set base [register_base $name]
    set data 0
    foreach pattern $data_patterns {
      if {[string match $pattern $base]} {
        set data 1
        break
      }
    }
    if {$data} {
      continue
    }
    incr registers
    if {$full == {}} {
      continue
    }
    lassign [centre $inst] x y
    set nearest {}
    set nearest_distance -1
    foreach cluster $full {
      lassign $cluster number a b c d
      set distance [expr {max($x + $y + $a, $x - $y + $b, -$x + $y + $c, -$x - $y + $d)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $number
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $reach} {
      fail [format "control register %s lies %.1f um from the nearest full cluster (spare_%s), beyond %s um" \
        [plain_name $name] [micron $nearest_distance] $nearest $reach_um]
      incr out_of_reach
    }
    if {$nearest_distance > $farthest_distance} {
      set farthest [list [plain_name $name] $nearest]
      set farthest_distance $nearest_distance
    }
  }
  if {$registers == 0} {
    error "there is no control register in $def"
  }
  if {$full == {}} {
    fail "no cluster is full, so no control register has a spare within reach"
    puts "farthest control register: none, since no cluster is full"
  } else {
    lassign $farthest farthest_name farthest_cluster
    puts [format "farthest control register: %s, %.1f um from spare_%s (reach %s um)" \
      $farthest_name [micron $farthest_distance] $farthest_cluster $reach_um]
  }
  if {$out_of_reach > 0} {
    puts "$out_of_reach control registers lie beyond $reach_um um of every full cluster"
  }
  puts "[llength $full] of [llength $clusters] clusters full, table in $table_path"

  set summary [format "%d clusters, %s spares (%d flops), %s control registers, farthest %s" \
    [llength $clusters] [count $spare_count] $flop_count [count $registers] \
    [expr {$full == {} ? "none" : [format "%.1f um (%s)" [micron $farthest_distance] $farthest_name]}]]
}

if {[catch check message]} {
  puts "FAIL: the check could not run: $message"
  puts "spare check: FAIL, the check could not run"
  exit 1
}
if {$failures > 0} {
  puts "spares: $summary"
  puts "spare check: FAIL, $failures fault[expr {$failures == 1 ? "" : "s"}]"
  exit 1
}
puts "spare check: PASS, $summary"
exit 0
