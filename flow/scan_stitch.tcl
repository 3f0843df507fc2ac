# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_common.tcl]

proc clock_port {net} {
  while {$net != "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input == "NULL"} {
          set input [$inst findITerm A]
        }
      }
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine through bands of rows, upward or downward
proc serpentine {flops upward band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops by clock domain
set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not core_clk or reg_clk"
  }
  dict lappend domains $port $inst
}

# Chains
# The core_clk flops are cut into vertical slices of equal count. Each chain climbs the west half of its
# slice and comes down the east half, so that it starts and ends near the south edge.
set chain_count $::env(SCAN_CHAINS_CORE)
set band [expr {round(2.16 * $dbu)}]
set core_flops {}
foreach flop [dict get $domains core_clk] {
  lappend core_flops [list [lindex [$flop getLocation] 0] $flop]
}
set core_flops [lsort -integer -index 0 $core_flops]
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set first [expr {$i * [llength $core_flops] / $chain_count}]
  set last [expr {($i + 1) * [llength $core_flops] / $chain_count - 1}]
  set slice [lrange $core_flops $first $last]
  set middle [expr {[llength $slice] / 2}]
  set west {}
  set east {}
  foreach item [lrange $slice 0 [expr {$middle - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $slice $middle end] {
    lappend east [lindex $item 1]
  }
  lappend chains [concat [serpentine $west 1 $band] [serpentine $east 0 $band]]
}
lappend chains [serpentine [dict get $domains reg_clk] 1 $band]

set ordered [lmap chain $chains {end_off_sync_stage $chain}]

# Ports
# The core_clk chains take ports 0 to 14 from west to east, as pins.tcl spreads them, and the
# reg_clk chain takes port 15.
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en == "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}
set index 0
foreach chain $ordered {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $scan_en
    set net [scan_output_net $flop]
  }

  # The output was tied low until now. Its tie cell and any port buffer go with the old net.
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old != "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  $scan_out connect $net

  set last [lindex $chain end]
  puts "Scan chain $index: [llength $chain] flops, ends at [$last getName]"
  incr index
}

# scan_en tree
source [file join [file dirname [info script]] scan_enable.tcl]
