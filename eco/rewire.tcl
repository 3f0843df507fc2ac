# Spares rewired on the released routed database, by the edits of eco/map.tcl

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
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

proc placement {} {
  set list {}
  foreach inst [$::block getInsts] {
    lappend list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $list]
}

read_db [required_env ECO_ODB]
set block [ord::get_db_block]
set before [placement]

# Edits
# Spares and their tie nets are dont_touch, so the flag is lifted for the edit and set again after it.
set changed [dict create]
set held_insts {}
set held_nets {}
set file [open [required_env ECO_REWIRE]]
foreach line [split [read $file] \n] {
  if {$line == ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[find_net $name] != "NULL"} {
        error "net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set changed [[find_net $name] getName] new
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [find_inst $inst_name]
      set net [find_net $net_name]
      if {$inst == "NULL" || $net == "NULL"} {
        error "edit '$line': no such instance or net"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm == "NULL"} {
        error "edit '$line': [$inst getName] has no pin $pin"
      }
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_insts $inst
      }
      set old [$iterm getNet]
      foreach other [list $old $net] {
        if {$other != "NULL" && [$other isDoNotTouch]} {
          $other setDoNotTouch 0
          lappend held_nets $other
        }
      }
      if {$old != "NULL"} {
        $iterm disconnect
        dict set changed [$old getName] pins
      }
      $iterm connect $net
      if {![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] pins
      }
    }
    default {
      error "edit '$line' is not read"
    }
  }
}
close $file
foreach inst [lsort -unique $held_insts] {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Wires of the changed nets
# A net that lost or gained a pin loses its whole wire, and the router connects it again.
set cleared 0
dict for {name kind} $changed {
  set net [$block findNet $name]
  if {[$net getSigType] != "SIGNAL"} {
    error "the edits change the [$net getSigType] net $name"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}

# Cells stay as they are
set after [placement]
if {$before != $after} {
  error "the edits changed a cell's master or place"
}

set out [required_env ECO_PATCHED_DEF]
file mkdir [file dirname $out]
write_def $out
set file [open [required_env ECO_CHANGED_NETS] w]
dict for {name kind} $changed {
  set net [$block findNet $name]
  puts $file [join [list $name $kind [$net getITermCount] [$net getBTermCount]] \t]
}
close $file
puts [format "eco-rewire: %d nets changed (%d new), %d wires cleared, %d cells as released" \
  [dict size $changed] [llength [lsearch -all [dict values $changed] new]] $cleared [llength $after]]
