# Local straps at the IR hot spots

# The grid's M5 straps come in VDD and VSS pairs every 5.4 um, and between them the cells draw their
# current along the M1 and M2 rails. Over a hot region a second pair goes half a pitch over, with the
# same via stacks down to the rails and up to the M6 straps, so the rails' runs are halved and the
# region has twice the M5 paths. The copies stay out of the macros and their keep-outs, where vias
# would land on the macros' own metal. M5 runs vertically, so the new straps take no track of the
# crossing bus, which runs horizontally.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(2.7 * $dbu)}]
set keep_out [expr {round(2.0 * $dbu)}]

# Hot regions, found by query
# Each bank channel between its two macros, where the banks' wide registers and their clock buffers
# sit, and the band of cells beside and between the tag macros, which holds the tag pipelines, the
# arbiter, the miss table and the fill buffer.
set regions {}
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "fakeram_256x128"} {
    lappend data_macros $inst
  } elseif {$master == "fakeram7_64x256"} {
    lappend tag_macros $inst
  }
}
foreach lo $data_macros {
  if {[$lo getOrient] != "MY"} {
    continue
  }
  set lo_box [$lo getBBox]
  foreach hi $data_macros {
    set hi_box [$hi getBBox]
    if {[$hi getOrient] == "R0" && [$hi_box yMin] == [$lo_box yMin] && [$hi_box xMin] > [$lo_box xMax]
        && [$hi_box xMin] - [$lo_box xMax] < round(30 * $dbu)} {
      lappend regions [list "channel of [$lo getName]" [expr {[$lo_box xMax] + $keep_out}] [$lo_box yMin] \
        [expr {[$hi_box xMin] - $keep_out}] [$lo_box yMax]]
    }
  }
}
set core [$block getCoreArea]
set tag_boxes [lsort -integer -index 0 [lmap tag $tag_macros {
  set box [$tag getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set band_y1 [lindex $tag_boxes 0 1]
set x [$core xMin]
foreach box $tag_boxes {
  lassign $box tx1 ty1 tx2 ty2
  lappend regions [list "tag band west of x [expr {$tx1 / double($dbu)}]" $x $band_y1 [expr {$tx1 - $keep_out}] [$core yMax]]
  set x [expr {$tx2 + $keep_out}]
}
lappend regions [list "tag band east of the last tag macro" $x $band_y1 [$core xMax] [$core yMax]]

# Copies
# A strap is copied where it crosses a region, with the vias and fill shapes from the rails up to the
# M6 straps that lie within its width there, moved half a pitch east. The M7 landings stay as they are.
# A region's first strap is also copied half a pitch west when its west neighbour lies outside the
# region, over a macro's keep-out, and so has no vias to the rails. Without it the rails at the west
# end of a bank channel ran 5.2 um from the keep-out to their first via, and bank 0's SRAM clock
# buffer at that end was the die's worst VDD point (runs/ir_share.rst). The straps to copy are found
# first, and the shapes on them are then looked up by their west edge in one pass over the net.
set m5 [[ord::get_db_tech] findLayer M5]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach region $regions {
    lassign $region label rx1 ry1 rx2 ry2
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m5 || [$box getWireShapeType] != "STRIPE"} {
          continue
        }
        set y1 [expr {max([$box yMin], $ry1)}]
        set y2 [expr {min([$box yMax], $ry2)}]
        if {$y2 <= $y1 || [$box xMin] < $rx1} {
          continue
        }
        if {[$box xMax] + $shift <= $rx2} {
          lappend straps [list [$box xMin] $y1 [$box xMax] $y2 $shift]
        }
        if {[$box xMin] - 2 * $shift < $rx1 && [$box xMin] - $shift >= $rx1} {
          lappend straps [list [$box xMin] $y1 [$box xMax] $y2 [expr {-$shift}]]
        }
      }
    }
  }
  set by_x [dict create]
  foreach strap $straps {
    lassign $strap sx1 y1 sx2 y2 offset
    for {set x $sx1} {$x <= $sx2} {incr x} {
      dict lappend by_x $x $strap
    }
  }

  set added [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap sx1 y1 sx2 y2 offset
    odb::dbSBox_create $added $m5 [expr {$sx1 + $offset}] $y1 [expr {$sx2 + $offset}] $y2 STRIPE
  }
  set vias 0
  foreach wire [$net getSWires] {
    if {$wire == $added} {
      continue
    }
    foreach shape [$wire getWires] {
      if {![dict exists $by_x [$shape xMin]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getTopLayer] getRoutingLevel] > 6} {
          continue
        }
      } elseif {[[$shape getTechLayer] getRoutingLevel] >= 5} {
        continue
      }
      foreach strap [dict get $by_x [$shape xMin]] {
        lassign $strap sx1 y1 sx2 y2 offset
        if {[$shape xMax] > $sx2 || [$shape yMin] < $y1 || [$shape yMax] > $y2} {
          continue
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          odb::dbSBox_create $added $via [expr {$vx + $offset}] $vy [$shape getWireShapeType]
          incr vias
        } else {
          odb::dbSBox_create $added [$shape getTechLayer] [expr {[$shape xMin] + $offset}] [$shape yMin] \
            [expr {[$shape xMax] + $offset}] [$shape yMax] [$shape getWireShapeType]
        }
      }
    }
  }
  puts "IR hot spots: $name, [llength $straps] M5 straps and $vias vias added in [llength $regions] regions"
}
