# Role of every instance of a routed layout, for the power tables
# openroad -exit scripts/power_roles.tcl, with PLATFORM_DIR, POWER_LIBS, POWER_DEF and POWER_ROLES in the environment

proc fail {message} {
  puts "power_roles: FAIL: $message"
  exit 1
}

foreach name {PLATFORM_DIR POWER_LIBS POWER_DEF POWER_ROLES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set scan_port [expr {[info exists ::env(POWER_SCAN_ENABLE)] ? $::env(POWER_SCAN_ENABLE) : "scan_en"}]

# Layout and libraries
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
foreach file [concat $lefs $::env(POWER_LIBS) [list $::env(POWER_DEF)]] {
  if {![file readable $file]} { fail "$file not found" }
}
foreach lef $lefs { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Kinds of master
# A master is a buffer or inverter by its Liberty function; one without Liberty or signal pins is physical only.
array set kind {}
array set clock_pin {}
proc master_kind {master} {
  global kind clock_pin
  set name [$master getName]
  if {[info exists kind($name)]} { return $kind($name) }
  set type [$master getType]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
  }
  if {$type eq "BLOCK"} {
    set kind($name) block
  } elseif {$cell eq "" || $signals == 0 || [string match CORE_* $type] && $type ne "CORE"} {
    set kind($name) physical
  } elseif {[$cell is_buffer]} {
    set kind($name) buffer
  } elseif {[$cell is_inverter]} {
    set kind($name) inverter
  } else {
    set kind($name) cell
  }
  if {$cell ne ""} {
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      if {[get_property $port is_clock]} { set clock_pin($name) [get_name $port] }
    }
  }
  return $kind($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Registers, as the timer sees them
array set register {}
foreach inst [all_registers -cells -edge_triggered] {
  set register([[sta::sta_to_db_inst $inst] getName]) 1
}
if {[array size register] == 0} { fail "no register found" }

# Clock network
# The trace starts at every port whose net the layout marks as a clock and runs through buffers, inverters
# and clock gates. Each net carries its root port and the nearest clock gate above it.
array set role {}
array set clock_of {}
set queue {}
set roots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend roots [$bterm getName]
    set clock_of([$net getName]) [list [$bterm getName] ""]
    lappend queue $net
  }
}
if {$roots eq ""} { fail "no port on a clock net in $::env(POWER_DEF)" }

set clock_nets 0
while {$queue ne ""} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  incr clock_nets
  lassign $clock_of([$net getName]) root gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master_kind [master_kind [$inst getMaster]]
    if {[info exists register($name)] || $master_kind in {block physical}} continue
    set master_name [[$inst getMaster] getName]
    if {$master_kind in {buffer inverter}} {
      set role($name) clock_buffer
      set next_gate $gate
    } elseif {[info exists clock_pin($master_name)] && $clock_pin($master_name) eq [[$iterm getMTerm] getName]} {
      set role($name) clock_gate
      set next_gate $name
    } else {
      continue
    }
    set out [output_net $inst]
    if {$out ne "NULL" && ![info exists clock_of([$out getName])]} {
      set clock_of([$out getName]) [list $root $next_gate]
      lappend queue $out
    }
  }
}

set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr marked }
}
puts "power_roles: clock ports [join $roots {, }], $clock_nets nets traced, $marked marked CLOCK in the DEF"

# Scan enable tree
set bterm [$block findBTerm $scan_port]
if {$bterm eq "NULL"} { fail "no port $scan_port" }
set queue [list [$bterm getNet]]
while {$queue ne ""} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] ni {buffer inverter} || [info exists role([$inst getName])]} continue
    set role([$inst getName]) scan_enable
    set out [output_net $inst]
    if {$out ne "NULL"} { lappend queue $out }
  }
}

# Port buffers
# Buffers reached from a port through buffers alone, forward from an input and backward from an output. The
# hold repair can sit between a port and its buffer, so the walk passes through the repair's buffers too.
array set port_buffer {}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq $scan_port} continue
  set queue [list $net]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set insts [list [driver_of $net]]
    } else {
      set insts {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend insts [$iterm getInst] }
      }
    }
    foreach inst $insts {
      if {$inst eq "NULL" || [master_kind [$inst getMaster]] ne "buffer"} continue
      if {[info exists port_buffer([$inst getName])] || [info exists role([$inst getName])]} continue
      set port_buffer([$inst getName]) 1
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend queue {*}[input_nets $inst]
      } else {
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
}

# Every instance
# Names are written without the DEF's escapes, as the power tables give them.
# Spare cells (spare_*) take their own role ahead of every other, the spare flop and the tie cells included.
# The repair's buffers keep their own role by name (hold* against rebuffer*, load_slew*, remap* and the like),
# even where they sit on a port net.
set out [open $::env(POWER_ROLES) w]
puts $out "instance\tmaster\trole\tarea_um2\tclock\tclock_gate"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_kind [master_kind $master]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set clock ""
  set gate ""
  if {[string match spare_* $name]} {
    set this spare
  } elseif {$master_kind eq "block"} {
    set this sram
  } elseif {$master_kind eq "physical"} {
    set this fill_tap_decap
  } elseif {[info exists register($name)]} {
    set this flop
  } elseif {[info exists role($name)]} {
    set this $role($name)
  } elseif {[regexp {^hold[0-9]} $name]} {
    set this hold_buffer
  } elseif {[regexp {^rebuffer[0-9]} $name]} {
    set this rebuffer
  } elseif {[regexp {^(load_slew|remap|split|wire|max_cap|max_length|fanout)[0-9]} $name]} {
    set this repair_other
  } elseif {[info exists port_buffer($name)]} {
    set this port_buffer
  } else {
    set this logic
  }

  # Clock root and gate of a register or macro
  if {$this in {flop sram spare} && [info exists clock_pin([$master getName])]} {
    set iterm [$inst findITerm $clock_pin([$master getName])]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [info exists clock_of([[$iterm getNet] getName])]} {
      lassign $clock_of([[$iterm getNet] getName]) clock gate
    } else {
      set clock none
    }
  }
  puts $out [join [list [string map {\\ {}} $name] [$master getName] $this [format %.5f $area] $clock [string map {\\ {}} $gate]] \t]
  dict incr counts $this
}
close $out

dict for {this count} $counts { puts "power_roles: $this $count" }
puts "power_roles: wrote $::env(POWER_ROLES)"
