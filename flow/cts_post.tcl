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

# SRAM clock pins
# Each macro gets a buffer of its own beside its clock pin, driven from the net ahead of the
# register leaf whose driver is nearest. The macro then sees about the leaf's arrival without
# loading the leaf, whose flops keep their balance.
foreach entry $::sram_clock_pins {
  lassign $entry pin net_name
  set macro [$pin getInst]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set nearest ""
  set nearest_distance 0
  foreach leaf [register_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest == "" || $distance < $nearest_distance} {
          set nearest [$iterm getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest == ""} {
    error "no register leaf of $net_name for [$macro getName]"
  }
  set name "[$macro getName].clock_buffer"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "$name.clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$macro getOrient] == "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(3.0 * [$block getDbUnitsPerMicron])}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s from the input of %s, %.1f um away" [$macro getName] [$nearest getName] \
    [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
