# Clock buffers in the bank channels

# The leaf buffers of the banks' wide registers gather in the channels, where the supply current of
# the power-virus load peaks. Each gets room of its own on either side, and the legalizer then spreads
# them along the channel's rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set padding $::env(IR_CLOCK_PADDING)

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

# Buffers that drive a clock net inside a channel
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
      lappend spread [$inst getName]
      break
    }
  }
}
set_placement_padding -instances [get_cells $spread] -left $padding -right $padding
detailed_placement
puts "Clock: [llength $spread] buffers in [llength $channels] bank channels padded by $padding sites"
