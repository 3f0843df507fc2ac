# Clock buffers in the bank channels

# The leaf buffers of the banks' wide registers and the macros' own clock buffers gather in the
# channels. Two buffers in neighbouring rows between the same pair of M5 straps draw their current
# through one rail run, so each buffer that shares a run with a buffer kept before it moves along the
# channel to the nearest row where it shares none. Only these buffers move: with the other cells free,
# the legalizer moved cells all over the die, and the timing repair after it took another course
# (runs/ir_hotspots.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_rail_run [expr {round($::env(IR_CLOCK_RAIL_RUN) * $dbu)}]
set ::clock_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set max_rows 10

# Channels, between the two macros of each bank
set channels {}
set data_macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] == "fakeram_256x128" ? $inst : [continue]}
}]
foreach lo $data_macros {
  set lo_box [$lo getBBox]
  foreach hi $data_macros {
    set hi_box [$hi getBBox]
    if {[$lo getOrient] == "MY" && [$hi getOrient] == "R0" && [$hi_box yMin] == [$lo_box yMin]
        && [$hi_box xMin] > [$lo_box xMax] && [$hi_box xMin] - [$lo_box xMax] < round(30 * $dbu)} {
      lappend channels [list [$lo_box xMax] [$lo_box yMin] [$hi_box xMin] [$lo_box yMax]]
    }
  }
}

# Buffers that drive a clock net inside a channel, from south to north
set spread {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend spread [list $y $x $inst $channel]
      break
    }
  }
}
set spread [lsort -integer -index 0 [lsort -integer -index 1 $spread]]

proc shares_run {x y kept} {
  foreach other $kept {
    lassign $other other_x other_y
    if {abs($other_x - $x) < $::clock_rail_run && abs($other_y - $y) <= $::clock_row_height} {
      return 1
    }
  }
  return 0
}

proc run_conflicts {buffers} {
  set kept {}
  set count 0
  foreach inst $buffers {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yMin]
    if {[shares_run $x $y $kept]} {
      incr count
    }
    lappend kept [list $x $y]
  }
  return $count
}

# Moves
# A buffer moves by an even number of rows, so its orientation still suits the row.
set kept {}
set moved 0
set buffers [lmap entry $spread {lindex $entry 2}]
set before [run_conflicts $buffers]
foreach entry $spread {
  lassign $entry y x inst channel
  lassign $channel x1 y1 x2 y2
  set center [[$inst getBBox] xCenter]
  set new_y $y
  if {[shares_run $center $y $kept]} {
    for {set step 2} {$step <= $max_rows} {incr step 2} {
      foreach sign {1 -1} {
        set candidate [expr {$y + $sign * $step * $::clock_row_height}]
        if {$candidate < $y1 || $candidate + $::clock_row_height > $y2} {
          continue
        }
        if {![shares_run $center $candidate $kept]} {
          set new_y $candidate
          break
        }
      }
      if {$new_y != $y} {
        break
      }
    }
  }
  if {$new_y != $y} {
    $inst setLocation $x $new_y
    incr moved
  }
  lappend kept [list $center $new_y]
}

# Legalization of the moved buffers alone
set held {}
set buffer_names [lmap inst $buffers {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $buffer_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set ordered [lmap entry [lsort -integer -index 0 [lmap inst $buffers {
  list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
puts [format "Clock: %d buffers in %d bank channels, %d sharing a rail run, %d moved, %d sharing one after legalization" \
  [llength $buffers] [llength $channels] $before $moved [run_conflicts $ordered]]
