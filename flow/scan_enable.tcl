# scan_en distribution

# scan_en drives every SE pin of the flops and clock gates, about 11,700 in all. The design repair
# used to buffer it as one long net, and the branch from the north strip into the bank row missed
# the slew limit. The tree is built here by place instead: leaf buffers for clusters of nearby SE
# pins, a few levels of region buffers above them, and a root beside the south-edge port.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en_leaf_size 32
set scan_en_fanout 8
set scan_en_leaf_buffer BUFx4_ASAP7_75t_L
set scan_en_region_buffer BUFx8_ASAP7_75t_L
set scan_en_root_buffer BUFx12f_ASAP7_75t_L

# Cut a list of {x y object} in two at the median of its longer side, until each part holds at most
# size items.
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Buffer for one cluster of input pins, placed at their centre. The buffer and the net it drives take
# different names, since a netlist cannot give one name to both.
proc scan_en_buffer {cluster master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $cluster {
    lassign $item x y pin
    $pin connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($sum_x / [llength $cluster], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($sum_y / [llength $cluster], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# Sinks
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
set sinks {}
foreach pin [$scan_en getITerms] {
  if {[$pin isInputSignal]} {
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $x $y $pin]
  }
}
set sink_count [llength $sinks]

# Leaves, then region levels until one root can drive what is left
set level 0
set index 0
set inputs {}
foreach cluster [bisect $sinks $scan_en_leaf_size] {
  lappend inputs [scan_en_buffer $cluster $scan_en_leaf_buffer "scan_en_0_$index"]
  incr index
}
puts "scan_en: $sink_count pins, $index leaf buffers"
while {[llength $inputs] > $scan_en_fanout} {
  incr level
  set index 0
  set next {}
  foreach cluster [bisect $inputs $scan_en_fanout] {
    lappend next [scan_en_buffer $cluster $scan_en_region_buffer "scan_en_${level}_$index"]
    incr index
  }
  set inputs $next
  puts "scan_en: level $level, $index region buffers"
}

# Root beside the port
set port_box [[lindex [$scan_en_port getBPins] 0] getBBox]
set port_x [$port_box xCenter]
set port_y [$port_box yMin]
set root [scan_en_buffer $inputs $scan_en_root_buffer "scan_en_root"]
set root_inst [[lindex $root 2] getInst]
set core [$block getCoreArea]
$root_inst setLocation [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$root_inst getMaster] getWidth])}] [$core yMin]
[lindex $root 2] connect $scan_en
global_connect
puts "scan_en: root drives [llength $inputs] buffers"
