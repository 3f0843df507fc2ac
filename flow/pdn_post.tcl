# M7 landings and bump pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# Landings from M6 to M8
# They sit on the first of the block's two M7 track patterns, one every ten reservation periods,
# so they take no reserved track and one block track in twenty at each strap.
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_x0 track_count track_step
set landing_step [expr {10 * $track_step}]
set half_width [expr {[$m7 getWidth] / 2}]
set cut_offset [expr {round(0.072 * $dbu)}]
set landings 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_boxes {}
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] == $m6} {
        lappend m6_boxes $box
      } elseif {[$box getTechLayer] == $m8} {
        lappend m8_boxes $box
      }
    }
  }
  set landing_wire [odb::dbSWire_create $net ROUTED]
  foreach lower $m6_boxes {
    foreach upper $m8_boxes {
      if {[$upper yMin] > [$lower yMin] || [$upper yMax] < [$lower yMax]} {
        continue
      }
      set left [expr {max([$lower xMin], [$upper xMin]) + $landing_step / 2}]
      set right [expr {min([$lower xMax], [$upper xMax]) - $landing_step / 2}]
      set x [expr {$track_x0 + int(ceil(double($left - $track_x0) / $landing_step)) * $landing_step}]
      set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
      for {} {$x <= $right} {incr x $landing_step} {
        odb::dbSBox_create $landing_wire $m7 [expr {$x - $half_width}] [$lower yMin] [expr {$x + $half_width}] [$lower yMax] STRIPE
        foreach dy [list -$cut_offset $cut_offset] {
          odb::dbSBox_create $landing_wire $via67 $x [expr {$y + $dy}] STRIPE
          odb::dbSBox_create $landing_wire $via78 $x [expr {$y + $dy}] STRIPE
        }
        incr landings
      }
    }
  }
}
puts "Grid: $landings M7 landings"

# Bump pins
# Each pad becomes one pin of its net, made of the M9 straps of that net under it. VDD and VSS alternate.
set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
}
for {set column 0} {$column < $::bump_columns} {incr column} {
  for {set row 0} {$row < $::bump_rows} {incr row} {
    set net [$block findNet [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]]
    set center_x [expr {round(($::bump_x0 + $column * $::bump_pitch) * $dbu)}]
    set center_y [expr {round(($::bump_y0 + $row * $::bump_pitch) * $dbu)}]
    set half [expr {round($::bump_pad / 2 * $dbu)}]
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m9} {
          continue
        }
        set x1 [expr {max([$box xMin], $center_x - $half)}]
        set x2 [expr {min([$box xMax], $center_x + $half)}]
        set y1 [expr {max([$box yMin], $center_y - $half)}]
        set y2 [expr {min([$box yMax], $center_y + $half)}]
        if {$x1 < $x2 && $y1 < $y2} {
          odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
        }
      }
    }
    $pin setPlacementStatus FIRM
    incr pads
  }
}
puts [format "Grid: %d bump pins, lattice origin (%.3f, %.3f) um" $pads $::bump_x0 $::bump_y0]

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
