# Patch cells onto free spares of the released routed database

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest of a list of {name x y} to a point, as {distance name}
proc nearest {point places} {
  set best {}
  foreach place $places {
    set d [distance $point [lrange $place 1 2]]
    if {$best == {} || $d < [lindex $best 0]} {
      set best [list $d [lindex $place 0]]
    }
  }
  return $best
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Pins of a released net, as {name x y}
proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [list "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" {*}[centre [$iterm getBBox]]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [list "port [plain_name [$bterm getName]]" {*}[centre [$bterm getBBox]]]
  }
  return $places
}

# Back from a clock pin through buffers to a port
proc clock_source {net} {
  for {set step 0} {$step < 50 && $net != "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set eco [required_env ECO_NAME]
set out [required_env ECO_MAP_DIR]
read_db [required_env ECO_ODB]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

# Patch
set cells {}
set masters [dict create]
set pins [dict create]
set loads [dict create]
set drivers [dict create]
set inputs [dict create]
set outputs [dict create]
set clocks {}
set file [open [required_env ECO_PATCH_TABLE]]
foreach line [split [read $file] \n] {
  if {$line == ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      lappend cells $name
      dict set masters $name $master
      if {[$::db findMaster $master] == "NULL"} {
        error "patch cell $name is $master, which the library lacks"
      }
    }
    pin {
      lassign $fields - name pin net
      set mterm [[$::db findMaster [dict get $masters $name]] findMTerm $pin]
      if {$mterm == "NULL"} {
        error "patch cell $name has no pin $pin"
      }
      dict set pins $name $pin $net
      if {[$mterm getIoType] == "OUTPUT"} {
        if {[dict exists $drivers $net]} {
          error "patch net $net has two drivers"
        }
        dict set drivers $net [list $name $pin]
      } elseif {$pin != "CLK"} {
        dict lappend loads $net [list $name $pin]
      }
    }
    input {
      lassign $fields - net port polarity
      dict set inputs $net [list $port $polarity [lrange $fields 4 end]]
    }
    clock {
      lappend clocks [lindex $fields 1]
    }
    output {
      lassign $fields - net port
      dict set outputs $net [list $port [lrange $fields 3 end]]
    }
  }
}
close $file
if {$cells == {}} {
  error "the patch has no cell"
}

# Released ends of the patch's ports
# Pins that move to the patch no longer count as ends of their old net.
set moved {}
set drive_places [dict create]
dict for {net entry} $outputs {
  lassign $entry port targets
  foreach target $targets {
    set split [string last / $target]
    set inst [find_inst [string range $target 0 [expr {$split - 1}]]]
    if {$inst == "NULL"} {
      error "$port: the released netlist has no instance [string range $target 0 [expr {$split - 1}]]"
    }
    set iterm [$inst findITerm [string range $target [expr {$split + 1}] end]]
    if {$iterm == "NULL" || ![$iterm isInputSignal]} {
      error "$port: $target is not an input pin"
    }
    dict lappend drive_places $net [list $target {*}[centre [$iterm getBBox]]]
    lappend moved "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
  }
}

set cut_places [dict create]
dict for {net entry} $inputs {
  lassign $entry port polarity candidates
  foreach name $candidates {
    set released [find_net $name]
    if {$released == "NULL"} {
      error "$port: the released netlist has no net $name"
    }
    if {[$released getSigType] != "SIGNAL"} {
      error "$port: net $name is a [$released getSigType] net"
    }
    set places {}
    foreach place [net_places $released] {
      if {[lindex $place 0] ni $moved} {
        lappend places $place
      }
    }
    if {$places == {}} {
      error "$port: net $name keeps no pin once the drive pins leave it"
    }
    dict set cut_places $net $name $places
  }
}

# Free spares
# A gate is free while every input is on its cluster's tie net and its output is open. A flop is free while
# its D is on the tie net and its clock comes from core_clk; its QN keeps its scan load.
# A spare whose pins the router could not reach clean in an earlier run is left out by name.
set avoided [expr {[info exists ::env(ECO_AVOID_SPARES)] ? $::env(ECO_AVOID_SPARES) : {}}]
set free [dict create]
set spare_place [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_(.*)$} $name -> cluster role] || $role in {tiehi tielo}} {
    continue
  }
  set low [$block findNet spare_${cluster}_low]
  set master [[$inst getMaster] getName]
  set is_free [expr {$low != "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} $master]} {
      if {$pin == "D" && [$iterm getNet] != $low} {
        set is_free 0
      }
      if {$pin == "CLK" && [clock_source [$iterm getNet]] != "core_clk"} {
        set is_free 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[$iterm getNet] != "NULL"} {
        set is_free 0
      }
    } elseif {[$iterm getNet] != $low} {
      set is_free 0
    }
  }
  dict set spare_place $name [centre [$inst getBBox]]
  if {$is_free && $name in $avoided} {
    puts "eco-map: $name left out (ECO_AVOID_SPARES)"
  } elseif {$is_free} {
    dict lappend free $master $name
  }
}
dict for {master list} $free {
  puts "free spares: [llength $list] $master"
}

# Ends of a patch net other than one cell, each {kind name point...}
# Cells not yet mapped stand at their estimate. A cut net counts at its nearest candidate pin.
proc ends {net cell position} {
  set list {}
  if {[dict exists $::drivers $net]} {
    lappend list [concat cell [lindex [dict get $::drivers $net] 0]]
  }
  if {[dict exists $::loads $net]} {
    foreach load [dict get $::loads $net] {
      lappend list [concat cell [lindex $load 0]]
    }
  }
  set result {}
  foreach item $list {
    set other [lindex $item 1]
    if {$other != $cell} {
      lappend result [list cell $other [dict get $::position $other]]
    }
  }
  if {[dict exists $::cut_places $net]} {
    set best {}
    dict for {name places} [dict get $::cut_places $net] {
      set near [nearest $position $places]
      if {$best == {} || [lindex $near 0] < [lindex $best 0]} {
        set best [list [lindex $near 0] $name [lindex $near 1]]
      }
    }
    set point [lrange [lsearch -exact -inline -index 0 [dict get $::cut_places $net [lindex $best 1]] [lindex $best 2]] 1 2]
    lappend result [list cut [lindex $best 1] $point]
  }
  if {[dict exists $::drive_places $net]} {
    foreach place [dict get $::drive_places $net] {
      lappend result [list pin [lindex $place 0] [lrange $place 1 2]]
    }
  }
  return $result
}

proc cell_nets {cell} {
  set nets {}
  dict for {pin net} [dict get $::pins $cell] {
    if {$pin != "CLK" && ![string match <*> $net] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc cost {cell point} {
  set total 0
  foreach net [cell_nets $cell] {
    foreach end [ends $net $cell $point] {
      incr total [distance $point [lindex $end 2]]
    }
  }
  return $total
}

# Estimates: every unmapped cell at the mean of its ends, from the centre of the fixed ends
proc estimate {} {
  set fixed {}
  dict for {net places} $::drive_places {
    foreach place $places {
      lappend fixed [lrange $place 1 2]
    }
  }
  dict for {net entry} $::cut_places {
    dict for {name places} $entry {
      foreach place $places {
        lappend fixed [lrange $place 1 2]
      }
    }
  }
  set sx 0
  set sy 0
  foreach point $fixed {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set start [list [expr {$sx / max(1, [llength $fixed])}] [expr {$sy / max(1, [llength $fixed])}]]
  foreach cell $::cells {
    if {![dict exists $::mapped $cell]} {
      dict set ::position $cell $start
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach cell $::cells {
      if {[dict exists $::mapped $cell]} {
        continue
      }
      set sx 0
      set sy 0
      set count 0
      foreach net [cell_nets $cell] {
        foreach end [ends $net $cell [dict get $::position $cell]] {
          incr sx [lindex $end 2 0]
          incr sy [lindex $end 2 1]
          incr count
        }
      }
      if {$count > 0} {
        dict set ::position $cell [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
}

# Mapping
# Cells with the most ends on the released layout go first; each takes the free spare of its master that is
# nearest, summed over its ends.
proc greedy {order} {
  set ::mapped [dict create]
  set ::position [dict create]
  set ::taken {}
  set ::unplaced {}
  foreach cell $order {
    estimate
    set master [dict get $::masters $cell]
    set best {}
    foreach spare [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
      if {$spare in $::taken} {
        continue
      }
      set value [cost $cell [dict get $::spare_place $spare]]
      if {$best == {} || $value < [lindex $best 0]} {
        set best [list $value $spare]
      }
    }
    if {$best == {}} {
      lappend ::unplaced "$cell $master: no free spare of this master is left"
      continue
    }
    lappend ::taken [lindex $best 1]
    place_cell $cell [lindex $best 1]
  }
}

proc place_cell {cell spare} {
  dict set ::mapped $cell $spare
  dict set ::position $cell [dict get $::spare_place $spare]
}

# Improvement
# The greedy order can strand a cell far from a neighbour mapped later, so cells move to free spares of
# their master, or swap with a cell of the same master, while the summed distance of the cells involved
# falls.
set neighbours [dict create]
set position [dict create]
foreach cell $cells {
  dict set position $cell {0 0}
}
foreach cell $cells {
  set list {}
  foreach net [cell_nets $cell] {
    foreach end [ends $net $cell {0 0}] {
      if {[lindex $end 0] == "cell"} {
        lappend list [lindex $end 1]
      }
    }
  }
  dict set neighbours $cell [lsort -unique $list]
}

proc local_cost {group} {
  set involved $group
  foreach cell $group {
    lappend involved {*}[dict get $::neighbours $cell]
  }
  set total 0
  foreach cell [lsort -unique $involved] {
    incr total [cost $cell [dict get $::position $cell]]
  }
  return $total
}

proc improve {order} {
  for {set round 0} {$round < 20} {incr round} {
    set moves 0
    foreach cell $order {
      set master [dict get $::masters $cell]
      set own [dict get $::mapped $cell]
      set before [local_cost [list $cell]]
      set best [list $before {}]
      foreach spare [dict get $::free $master] {
        if {$spare in $::taken} {
          continue
        }
        place_cell $cell $spare
        set value [local_cost [list $cell]]
        if {$value < [lindex $best 0]} {
          set best [list $value $spare]
        }
      }
      place_cell $cell $own
      foreach other $order {
        if {$other == $cell || [dict get $::masters $other] != $master} {
          continue
        }
        set other_spare [dict get $::mapped $other]
        set pair_before [local_cost [list $cell $other]]
        place_cell $cell $other_spare
        place_cell $other $own
        set gain [expr {$pair_before - [local_cost [list $cell $other]]}]
        place_cell $cell $own
        place_cell $other $other_spare
        if {$gain > $before - [lindex $best 0]} {
          set best [list [expr {$before - $gain}] [list swap $other]]
        }
      }
      if {[lindex $best 1] == {}} {
        continue
      }
      incr moves
      if {[lindex $best 1 0] == "swap"} {
        set other [lindex $best 1 1]
        set other_spare [dict get $::mapped $other]
        place_cell $cell $other_spare
        place_cell $other $own
      } else {
        set spare [lindex $best 1]
        set index [lsearch -exact $::taken $own]
        set ::taken [lreplace $::taken $index $index $spare]
        place_cell $cell $spare
      }
    }
    if {$moves == 0} {
      break
    }
  }
}

proc total_cost {} {
  set total 0
  foreach cell $::cells {
    incr total [cost $cell [dict get $::position $cell]]
  }
  return $total
}

# Starts
# The first start takes the cells by their ends on the released layout, the others in shuffled orders, and
# the start with the least summed distance is kept.
set order {}
foreach cell $cells {
  set fixed 0
  foreach net [cell_nets $cell] {
    if {[dict exists $drive_places $net]} {
      incr fixed [llength [dict get $drive_places $net]]
    }
    if {[dict exists $cut_places $net]} {
      incr fixed
    }
  }
  lappend order [list $cell $fixed]
}
set order [lmap item [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $order]] {lindex $item 0}]
set starts [expr {[info exists ::env(ECO_MAP_STARTS)] ? $::env(ECO_MAP_STARTS) : 8}]
expr {srand(1)}
set kept {}
for {set start 0} {$start < $starts} {incr start} {
  if {$start > 0} {
    set order [lmap item [lsort -index 0 -real [lmap cell $order {list [expr {rand()}] $cell}]] {lindex $item 1}]
  }
  greedy $order
  if {$unplaced != {}} {
    break
  }
  improve $order
  set total [total_cost]
  if {$kept == {} || $total < [lindex $kept 0]} {
    set kept [list $total $mapped $position $taken]
  }
}
if {$unplaced == {}} {
  lassign $kept total mapped position taken
  puts [format "eco-map: best of %d starts, summed distance %.1f um" $starts [micron $total]]
}

set file [open $out/unplaced.txt w]
foreach line $unplaced {
  puts $file $line
}
close $file
if {$unplaced != {}} {
  foreach line $unplaced {
    puts "FAIL: unplaced $line"
  }
  error "[llength $unplaced] patch cells could not be placed (map/unplaced.txt)"
}

# Cut nets
# Each input takes the candidate nearest to the spares that read it. An inverted input needs no inverter:
# the patch logic already takes the listed nets as they are (ports.tsv), and an inverter here inverted
# the 1.2 GHz grade's patch twice (runs/eco_qualification.rst).
set cut_net [dict create]
set extra {}
dict for {net entry} $inputs {
  lassign $entry port polarity candidates
  set readers [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}]
  set best {}
  foreach name $candidates {
    set total 0
    foreach reader $readers {
      incr total [lindex [nearest [dict get $position [lindex $reader 0]] [dict get $cut_places $net $name]] 0]
    }
    if {$best == {} || $total < [lindex $best 0]} {
      set best [list $total $name]
    }
  }
  dict set cut_net $net [lindex $best 1]
}

# Layout nets of the patch nets
# A flop's output keeps its scan net, a gate's output gets a new net and an input is the chosen released net.
set layout_net [dict create]
set new_nets {}
proc net_label {name} {
  return "eco_${::eco}_[regsub -all {[^A-Za-z0-9_]} $name _]"
}
foreach net [lsort -unique [concat [dict keys $drivers] [dict keys $loads] [dict keys $outputs]]] {
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] cell pin
    set spare [find_inst [dict get $mapped $cell]]
    if {$pin == "QN"} {
      set qn [[$spare findITerm QN] getNet]
      if {$qn == "NULL"} {
        error "spare [dict get $mapped $cell] has no scan net on QN"
      }
      dict set layout_net $net [list existing [$qn getName]]
    } elseif {[dict exists $loads $net] || [dict exists $outputs $net]} {
      dict set layout_net $net [list new [net_label $net]]
      lappend new_nets [net_label $net]
    }
  } elseif {[dict exists $inputs $net]} {
    if {[info exists inverted] && [dict exists $inverted $net]} {
      set label [net_label ${net}_inverted]
      dict set layout_net $net [list new $label]
      lappend new_nets $label
    } else {
      dict set layout_net $net [list existing [dict get $cut_net $net]]
    }
  } elseif {$net ni $clocks} {
    error "patch net $net has no driver"
  }
}

# Edits
set edits {}
foreach net $new_nets {
  lappend edits [list net $net]
}
foreach cell [concat $cells $extra] {
  set spare [dict get $mapped $cell]
  set cluster [lindex [regexp -inline {^spare_([0-9]+)_} $spare] 1]
  dict for {pin net} [dict get $pins $cell] {
    if {$pin == "CLK"} {
      continue
    }
    if {$net == "<0>"} {
      continue
    }
    if {$net == "<1>"} {
      set high [[[find_inst spare_${cluster}_tiehi] findITerm H] getNet]
      if {$high == "NULL"} {
        lappend edits [list net spare_${cluster}_high] [list connect spare_${cluster}_tiehi H spare_${cluster}_high]
        set high_name spare_${cluster}_high
      } else {
        set high_name [$high getName]
      }
      lappend edits [list connect $spare $pin $high_name]
      continue
    }
    if {$cell in $extra && $pin == "A"} {
      lappend edits [list connect $spare A [lindex [dict get $inverted $net] 1]]
      continue
    }
    if {$cell in $extra && $pin == "Y"} {
      lappend edits [list connect $spare Y [lindex [dict get $layout_net [string range $net 0 end-9]] 1]]
      continue
    }
    if {![dict exists $layout_net $net]} {
      continue
    }
    lassign [dict get $layout_net $net] kind name
    if {$pin == "QN" && $kind == "existing"} {
      continue
    }
    lappend edits [list connect $spare $pin $name]
  }
}
dict for {net entry} $outputs {
  lassign $entry port targets
  set name [lindex [dict get $layout_net $net] 1]
  foreach target $targets {
    set split [string last / $target]
    lappend edits [list connect [plain_name [[find_inst [string range $target 0 [expr {$split - 1}]]] getName]] \
      [string range $target [expr {$split + 1}] end] $name]
  }
}
set file [open $out/rewire.tsv w]
foreach edit $edits {
  puts $file [join $edit \t]
}
close $file

# Tables
set longest_all 0
set file [open $out/mapping.tsv w]
puts $file [join {patch_cell spare master x_um y_um connects longest_um} \t]
foreach cell [concat $cells $extra] {
  set spare [dict get $mapped $cell]
  set point [dict get $position $cell]
  set reached {}
  set longest 0
  foreach net [cell_nets $cell] {
    if {$cell in $extra} {
      continue
    }
    foreach end [ends $net $cell $point] {
      lassign $end kind name other
      if {$kind == "cut"} {
        set chosen [dict get $cut_net $net]
        set near [nearest $point [dict get $cut_places $net $chosen]]
        set d [lindex $near 0]
        set label "$chosen@[lindex $near 1]"
        if {[info exists inverted] && [dict exists $inverted $net]} {
          set inverter [lindex [dict get $inverted $net] 0]
          set d [distance $point [dict get $position $inverter]]
          set label $inverter
        }
      } else {
        set d [distance $point $other]
        set label $name
      }
      lappend reached [format "%s=%.2f" $label [micron $d]]
      set longest [expr {max($longest, $d)}]
    }
  }
  if {$cell in $extra} {
    lassign [dict get $inverted [dict get $pins $cell A]] - chosen
    set near [nearest $point [dict get $cut_places [dict get $pins $cell A] $chosen]]
    lappend reached [format "%s@%s=%.2f" $chosen [lindex $near 1] [micron [lindex $near 0]]]
    set longest [lindex $near 0]
    foreach reader [dict get $loads [dict get $pins $cell A]] {
      set d [distance $point [dict get $position [lindex $reader 0]]]
      lappend reached [format "%s=%.2f" [lindex $reader 0] [micron $d]]
      set longest [expr {max($longest, $d)}]
    }
  }
  set longest_all [expr {max($longest_all, $longest)}]
  puts $file [join [list $cell $spare [dict get $masters $cell] [format %.3f [micron [lindex $point 0]]] \
    [format %.3f [micron [lindex $point 1]]] [join $reached " "] [format %.2f [micron $longest]]] \t]
}
close $file

set file [open $out/cuts.tsv w]
puts $file [join {port polarity net candidates_um} \t]
dict for {net entry} $inputs {
  lassign $entry port polarity candidates
  set readers [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}]
  set scores {}
  foreach name $candidates {
    set total 0
    foreach reader $readers {
      incr total [lindex [nearest [dict get $position [lindex $reader 0]] [dict get $cut_places $net $name]] 0]
    }
    lappend scores [format "%s=%.2f" $name [micron $total]]
  }
  puts $file [join [list $port $polarity [dict get $cut_net $net] [join $scores " "]] \t]
}
close $file

# Pins whose paths the change moves: the moved pins, the drivers of the cut nets and the spares' outputs
set file [open $out/points.tsv w]
puts $file [join {kind pin} \t]
dict for {net entry} $outputs {
  foreach target [lindex $entry 1] {
    puts $file [join [list moved $target] \t]
  }
}
foreach name [lsort -unique [dict values $cut_net]] {
  set driver [[find_net $name] getFirstOutput]
  if {$driver != "NULL"} {
    puts $file [join [list cut "[plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"] \t]
  }
}
foreach cell [concat $cells $extra] {
  set spare [dict get $mapped $cell]
  if {[regexp {^SDF} [dict get $masters $cell]]} {
    puts $file [join [list register $spare/D] \t]
    puts $file [join [list register $spare/QN] \t]
  } else {
    puts $file [join [list spare $spare/Y] \t]
  }
}
close $file

set file [open $out/spares_used.txt w]
foreach cell [concat $cells $extra] {
  puts $file [dict get $mapped $cell]
}
close $file

puts [format "eco-map: %d patch cells on spares, %d edits, longest connection %.2f um" \
  [llength [concat $cells $extra]] [llength $edits] [micron $longest_all]]
