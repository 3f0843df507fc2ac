# Spare cells for metal-only changes
#
# Clusters are placed from the positions of the control registers after global placement, so that every
# control register has a full cluster within SPARE_REACH. Gate inputs go to the cluster's tie-low cell,
# gate outputs stay open, and the gates and ties are dont_touch. The spare flop is left free for the tree
# builder and for the scan stitch that runs next.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, and the procedure below shares the row table.
global row_spans

# Cluster mix
set spare_mix {
  inv_0 INVx2 A
  inv_1 INVx2 A
  buf_0 BUFx2 A
  nand2_0 NAND2x2 {A B}
  nand2_1 NAND2x2 {A B}
  nor2_0 NOR2x2 {A B}
  nor2_1 NOR2x2 {A B}
  aoi22_0 AOI22x1 {A1 A2 B1 B2}
  oai22_0 OAI22x1 {A1 A2 B1 B2}
  xor2_0 XOR2x2 {A B}
  ao22_0 AO22x2 {A1 A2 B1 B2}
  flop_0 SDFHx1 D
  tiehi TIEHIx1 {}
  tielo TIELOx1 {}
}
set library_suffix _ASAP7_75t_L

# Control registers
# Every flop but the address, data, destination and wave payload registers, which SPARE_DATA_REGISTERS
# names by the last part of the register's name.
proc register_base {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return [lindex [split $name .] end]
}
proc is_data_register {name} {
  set base [register_base $name]
  foreach pattern $::env(SPARE_DATA_REGISTERS) {
    if {[string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

# Rows
# Rows stop at each macro's halo, so a place on a row is a place that the legalizer can give a cell.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
proc on_row {x row {clearance 0}} {
  if {![dict exists $::row_spans $row]} {
    return 0
  }
  foreach span [dict get $::row_spans $row] {
    lassign $span x1 x2
    if {$x - $clearance >= $x1 && $x + $clearance <= $x2} {
      return 1
    }
  }
  return 0
}

# Where the registers will land
# Global placement leaves some cells over a halo, or in the gap between a data and a tag macro, and
# legalization moved one such register 22 um. The cover therefore reads the registers from a trial
# legalization, and every cell then goes back to its global place for the flow's own stages.
set global_places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    lappend global_places [list $inst [$inst getLocation] [$inst getOrient]]
  }
}
detailed_placement
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![is_data_register [$inst getName]]} {
    set box [$inst getBBox]
    lappend registers [list [$box xCenter] [$box yCenter]]
  }
}
foreach entry $global_places {
  lassign $entry inst location orient
  $inst setOrient $orient
  $inst setLocation {*}$location
}
if {[llength $registers] == 0} {
  error "no control registers found"
}

# Registers on a 1 um grid, counted per grid point
set points [dict create]
foreach register $registers {
  lassign $register x y
  set key [list [expr {round(double($x) / $dbu)}] [expr {round(double($y) / $dbu)}]]
  dict incr points $key
}

# Candidate centres
# A centre lies on a 2 um grid, on a row boundary, with room for the cluster's two rows of cells on
# both sides of it.
set clearance [expr {round(3.5 * $dbu)}]
set pitch [expr {2 * $dbu}]
set candidates {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $pitch} {
  for {set row 1} {$row < [expr {[$core dy] / $row_height}]} {incr row 8} {
    if {[on_row $x $row $clearance] && [on_row $x [expr {$row - 1}] $clearance]} {
      lappend candidates [list [expr {double($x) / $dbu}] [expr {double([$core yMin] + $row * $row_height) / $dbu}]]
    }
  }
}

# Cover
# Greedy cover of the register grid points: each new cluster goes to the candidate that reaches the
# most registers not yet reached. The centre's reach is SPARE_REACH less SPARE_FOOTPRINT, which allows
# for the cluster's own width and its legalization.
set radius [expr {$::env(SPARE_REACH) - $::env(SPARE_FOOTPRINT)}]
set bucket 8
set buckets [dict create]
dict for {key weight} $points {
  lassign $key px py
  dict lappend buckets [list [expr {$px / $bucket}] [expr {$py / $bucket}]] $key
}
set reach [dict create]
set reached_by [dict create]
set index 0
foreach candidate $candidates {
  lassign $candidate cx cy
  set list {}
  set count 0
  for {set bx [expr {int(floor(($cx - $radius) / $bucket))}]} {$bx <= int(floor(($cx + $radius) / $bucket))} {incr bx} {
    for {set by [expr {int(floor(($cy - $radius) / $bucket))}]} {$by <= int(floor(($cy + $radius) / $bucket))} {incr by} {
      if {![dict exists $buckets [list $bx $by]]} {
        continue
      }
      foreach key [dict get $buckets [list $bx $by]] {
        lassign $key px py
        if {abs($px - $cx) + abs($py - $cy) <= $radius} {
          lappend list $key
          incr count [dict get $points $key]
          dict lappend reached_by $key $index
        }
      }
    }
  }
  dict set reach $index [list $count $list]
  incr index
}
dict for {key weight} $points {
  if {![dict exists $reached_by $key]} {
    error "control registers at $key um lie out of reach of every place a cluster can take"
  }
}

set centres {}
set left [dict size $points]
while {$left > 0} {
  set best -1
  set best_count 0
  dict for {candidate entry} $reach {
    if {[lindex $entry 0] > $best_count} {
      set best $candidate
      set best_count [lindex $entry 0]
    }
  }
  lappend centres [lindex $candidates $best]
  foreach key [lindex [dict get $reach $best] 1] {
    if {![dict exists $points $key]} {
      continue
    }
    set weight [dict get $points $key]
    foreach other [dict get $reached_by $key] {
      set entry [dict get $reach $other]
      dict set reach $other [list [expr {[lindex $entry 0] - $weight}] [lindex $entry 1]]
    }
    dict unset points $key
    incr left -1
  }
}

# Clusters
# The cells of a cluster start in two rows about its centre, and the detailed placement after this
# stage makes them legal.
set core_clk [[$block findBTerm core_clk] getNet]
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set x [list [expr {round(($cx - 1.6) * $dbu)}] [expr {round(($cx - 1.6) * $dbu)}]]
  set position 0
  foreach {role cell inputs} $spare_mix {
    set master [$db findMaster $cell$library_suffix]
    if {$master == "NULL"} {
      error "no cell $cell$library_suffix"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    set line [expr {$position % 2}]
    set y [expr {round($cy * $dbu) + ($line - 1) * $row_height}]
    $inst setLocation [lindex $x $line] $y
    $inst setPlacementStatus PLACED
    lset x $line [expr {[lindex $x $line] + [$master getWidth]}]
    incr position
    foreach pin $inputs {
      [$inst findITerm $pin] connect $low
    }
    if {$role == "tielo"} {
      [$inst findITerm L] connect $low
    }
    if {$role == "flop_0"} {
      [$inst findITerm CLK] connect $core_clk
    } else {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect
puts [format "Spares: %d clusters of %d cells, %d control registers within %.1f um of a cluster centre" \
  $cluster [expr {[llength $spare_mix] / 3}] [llength $registers] $radius]
