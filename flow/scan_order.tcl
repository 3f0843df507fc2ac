# Scan chain order after the tree
#
# A chain link from QN to the next SI has no logic, so it meets hold only where both flops hang on the
# same clock leaf. Each chain keeps its flops and ports and is walked again leaf by leaf, so that a link
# between two leaves occurs only once a leaf instead of at most flops.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Scan loads of a net, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI"} {
        lappend found $iterm
      } elseif {$pin == "A" && [is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Whether a net drives nothing but the given pin or port
proc feeds_only {net tail} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm != $tail} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm != $tail} {
      return 0
    }
  }
  return 1
}

proc same_leaf_links {chains} {
  set count 0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      if {[[$from findITerm CLK] getNet] == [[$to findITerm CLK] getNet]} {
        incr count
      }
    }
  }
  return $count
}

# Chains as stitched
# The head is the net at the first SI, and the tail is the pin or port on the last QN net that
# leads to scan_out, past any port buffer.
set chains {}
set heads {}
set tails {}
set links 0
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set head ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set si [lindex $next 0]
    if {$head == ""} {
      set head [$si getNet]
    }
    lappend chain [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    error "scan chain $index has no flops"
  }

  # A buffer whose output also feeds logic stays with the old last flop, so the walk stops there and
  # the tail is the pin or port that it drives.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tail $port
  set net [$port getNet]
  set driver [driver_of $net]
  while {$driver != "NULL" && [is_buffer [$driver getInst]] && [feeds_only $net $tail]} {
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
    set driver [driver_of $net]
  }
  while {$driver != "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver == "NULL" || [$driver getInst] != [lindex $chain end]} {
    error "scan_out\[$index\] is not driven from the end of chain $index"
  }
  lappend chains $chain
  lappend heads $head
  lappend tails $tail
  incr links [expr {[llength $chain] - 1}]
}
puts "Scan order: $links links, [same_leaf_links $chains] of them within one clock leaf as stitched"

# New order
# Leaves are taken in the stitch's own serpentine, by their flops' mean place in the chain's slice:
# up the west half and down the east half. Inside a leaf each step goes to the nearest flop left.
proc leaf_order {chain} {
  set leaves [dict create]
  foreach flop $chain {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set xs [lsort -integer [lmap flop $chain {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    if {$x < $middle} {
      lappend west [list $y $flops]
    } else {
      lappend east [list [expr {-$y}] $flops]
    }
  }

  set ordered {}
  lassign [[lindex $chain 0] getLocation] at_x at_y
  foreach group [concat [lsort -integer -index 0 $west] [lsort -integer -index 0 $east]] {
    set left [lindex $group 1]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set position 0
      foreach flop $left {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $flop
      lassign [$flop getLocation] at_x at_y
    }
  }
  return [end_off_sync_stage $ordered]
}

set ordered [lmap chain $chains {leaf_order $chain}]

# Rewiring
# Every SI leaves its old net. Buffers that the placement repair put on a link and that now drive
# nothing are removed with their nets.
set old_nets {}
foreach chain $chains {
  foreach flop $chain {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
}
foreach chain $ordered head $heads tail $tails {
  set net $head
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [scan_output_net $flop]
  }
  $tail disconnect

  # A port driven straight from the new last flop gets a buffer of its own, whether or not that flop also
  # drives logic. A spare flop at the end of a chain drives the port alone.
  if {[$tail getTypeName] == "dbBTerm"} {
    set last [lindex $chain end]
    # Names carry no brackets or dots, which the parasitics and power readers would split.
    set index [regsub -all {[^0-9]} [$tail getName] {}]
    set name "scan_out_buffer_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  $tail connect $net
}

set removed 0
set names [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $names] > 0} {
  set names [lassign $names name]
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal] || ![is_buffer [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$input != "NULL"} {
    lappend names [$input getName]
  }
}
puts "Scan order: [same_leaf_links $ordered] links within one clock leaf, $removed unloaded buffers removed"
set index 0
foreach chain $ordered {
  puts "Scan order: chain $index, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}
