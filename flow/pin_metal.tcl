# Metal under pins without a wire
# A port whose net has no wire in the block, such as an unread address bit, has only its pin shape, and
# the GDS holds that as a pin marker without drawn metal, so a top's wire ending there would join
# nothing. Each such pin gets a special wire of its own shape on its own net.
set block [ord::get_db_block]
set patched {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] IOWIRE
    }
  }
  $net setSpecial
  lappend patched [$bterm getName]
}
puts "pin metal: [llength $patched] pins without a wire drawn: [join $patched { }]"
