# Damaged copy of a layout with spares (DEF to DAMAGED_DEF), for the spare check's bad case
# The expected reach failure goes to DAMAGE_NOTE, since it depends on the layout.

proc fail {message} {
  puts "damage: FAIL: $message"
  exit 1
}

foreach name {DEF DAMAGED_DEF DAMAGE_NOTE LAYOUT_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DEF)]} {
  fail "no DEF $::env(DEF)"
}

set file [open $::env(LAYOUT_CONFIG)]
set config_text [read $file]
close $file
regsub -all {\\\n\s*} $config_text { } config_text
foreach name {SPARE_REACH SPARE_DATA_REGISTERS} {
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*?)\\s*$" $config_text -> value]} {
    fail "$name is not set in $::env(LAYOUT_CONFIG)"
  }
  set setting($name) $value
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A repair took a spare gate
[find spare_00_nand2_0] swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]

# A spare inverter drives a new net, and a spare buffer off its tie takes it
set net [odb::dbNet_create $block spare_01_damage]
[[find spare_01_inv_0] findITerm Y] connect $net
set input [[find spare_01_buf_0] findITerm A]
$input disconnect
$input connect $net

# Clusters left whole
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number] && $number ni {00 01}} {
    dict lappend clusters $number [centre $inst]
  }
}
dict for {number cells} $clusters {
  if {[llength $cells] != 14} {
    dict unset clusters $number
  }
}
set numbers [lsort -dictionary [dict keys $clusters]]

# Control registers and the clusters within reach of each
set reach [expr {round($setting(SPARE_REACH) * $dbu)}]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set base [string map {\\ {}} $name]
  regsub {\$.*$} $base {} base
  regsub -all {\[[0-9]+\]} $base {} base
  set base [lindex [split $base .] end]
  set data 0
  foreach pattern $setting(SPARE_DATA_REGISTERS) {
    if {[string match $pattern $base]} {
      set data 1
    }
  }
  if {$data} {
    continue
  }
  lassign [centre $inst] x y
  set distances {}
  foreach number $numbers {
    set farthest 0
    foreach cell [dict get $clusters $number] {
      lassign $cell cx cy
      set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
    }
    lappend distances $farthest
  }
  lappend registers [list [string map {\\ {}} $name] $distances]
}
if {[llength $registers] == 0} {
  fail "no control register"
}

# The cluster that is the only one within reach of the most registers
set sole [dict create]
foreach register $registers {
  lassign $register name distances
  set within [lsearch -all -exact [lmap distance $distances {expr {$distance <= $reach}}] 1]
  if {[llength $within] == 1} {
    dict lappend sole [lindex $numbers [lindex $within 0]] $register
  }
}
set chosen ""
dict for {number list} $sole {
  if {$chosen == "" || [llength $list] > [llength [dict get $sole $chosen]]} {
    set chosen $number
  }
}
if {$chosen == ""} {
  fail "every control register has two or more clusters within reach"
}

# The farthest of its registers from the next full cluster
set worst -1
foreach register [dict get $sole $chosen] {
  lassign $register name distances
  set nearest -1
  set nearest_distance -1
  foreach number $numbers distance $distances {
    if {$number != $chosen && ($nearest_distance < 0 || $distance < $nearest_distance)} {
      set nearest $number
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $worst} {
    set worst $nearest_distance
    set line [format "FAIL: control register %s lies %.1f um from the nearest full cluster (spare_%s), beyond %s um" \
      $name [expr {$nearest_distance / $dbu}] $nearest $setting(SPARE_REACH)]
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_${chosen}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

write_def $::env(DAMAGED_DEF)
set file [open $::env(DAMAGE_NOTE) w]
puts $file $line
close $file
puts "damage: spare_00_nand2_0 to NAND2x1, spare_01_inv_0/Y on spare_01_damage with spare_01_buf_0/A, cluster $chosen\
  removed ([llength [dict get $sole $chosen]] control registers had no other within reach)"
puts "damage: expected $line"
