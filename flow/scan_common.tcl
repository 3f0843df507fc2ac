# Scan chain procedures shared by the stitch and the reorder after the tree

# Output net of a scan flop, made if the flop drives nothing yet
proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName].scan_out"]
    $output connect $net
  }
  return $net
}

# A synchronizer's first stage is the flop of an sdc_sync2 instance whose output feeds the other flop
# there, directly or through inverters and buffers.
proc first_sync_stage {flop} {
  if {![regexp {^(.*\Wu_sync\w*\W)} [$flop getName] -> prefix]} {
    return 0
  }
  set nets [list [scan_output_net $flop]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$load == $flop || [$iterm isOutputSignal]} {
        continue
      }
      if {$pin == "D" && [string first $prefix [$load getName]] == 0} {
        return 1
      }
      set through [$load findITerm Y]
      if {$pin == "A" && $through != "NULL" && [$through getNet] != "NULL"} {
        lappend nets [$through getNet]
      }
    }
  }
  return 0
}

# No chain may end on a synchronizer's first stage, where the scan output would start a second
# crossing. The last flop that is not one moves to the end.
proc end_off_sync_stage {chain} {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [first_sync_stage [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "a scan chain is empty or holds only synchronizer first stages"
  }
  return [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
}
