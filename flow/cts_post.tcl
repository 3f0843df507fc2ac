# SRAM clocks, scan order, constraints and timing repair after the tree

set block [ord::get_db_block]

# Register leaves of each clock net
# A leaf is a net of the tree that drives flops and hangs from the clock through buffers only,
# never through a clock gate, so an SRAM on it keeps its clock.
proc register_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^SDF} [$master getName]]} {
        incr flops
      } elseif {[regexp {^BUF} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Net that feeds the buffer driving a clock net, or the net itself at the root
proc clock_net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best == "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# SRAM clock pins
# Each macro gets a buffer of its own (SRAM_CLOCK_BUFFER) beside its clock pin. It is driven from the
# nearest net SRAM_CLOCK_LEVELS levels above the register leaves, so the
# macro is clocked that many buffer stages ahead of the flops. A macro input needs 50 ps of hold, and
# clocked with the leaves the macros took about 1,000 hold buffers on their write data and address.
# Their input paths have over 190 ps of setup to spare at SS, and the tag macros' read paths gain what
# the clock gives (runs/power_recovery.rst). The buffer drives one pin, and a copy of the register leaf's
# driver, up to a BUFx12f, put the worst VDD point of the 1.2 GHz grade on the tag macro's clock buffer
# (runs/release_1.6.rst).
set tap_nets [dict create]
foreach leaf [register_leaves [$block findNet [lindex $::sram_clock_pins 0 1]]] {
  set driver [$leaf getFirstOutput]
  set tap [[[$driver getInst] findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set tap [clock_net_above $tap]
  }
  dict set tap_nets [$tap getName] $tap
}
foreach entry $::sram_clock_pins {
  lassign $entry pin net_name
  set macro [$pin getInst]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set tap ""
  set tap_distance 0
  dict for {name net} $tap_nets {
    set distance [net_distance $net $pin_x $pin_y]
    if {$tap == "" || $distance < $tap_distance} {
      set tap $net
      set tap_distance $distance
    }
  }
  set name "[$macro getName].clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block "$name.clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$macro getOrient] == "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(3.0 * [$block getDbUnitsPerMicron])}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s from %s, %d levels above the register leaves, %.1f um away" [$macro getName] \
    [$tap getName] $::env(SRAM_CLOCK_LEVELS) [expr {double($tap_distance) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement

# IR hot spots, left out where IR_HOTSPOTS is 0
# The local straps go in once the tree stands. Built over them, the tree came out 31 ps later at SS,
# with 221 more buffers and 1,600 more hold buffers (runs/ir_hotspots.rst).
if {$::env(IR_HOTSPOTS)} {
  source [file join [file dirname [info script]] ir_hotspots.tcl]
  source [file join [file dirname [info script]] clock_spread.tcl]
}

# Scan chains leaf by leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Port delays follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Timing repair
# Setup is repaired at the slow corner and hold at both.
source [file join [file dirname [info script]] repair.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
