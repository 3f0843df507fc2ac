# Changed nets of an ECO routed with every other net held
#
# A scratch session reads the patched DEF. Every net but the changed ones is made special, with its
# wires as special wires, so that the router sees them as fixed shapes and cannot move them. The
# routed DEF of this session is only a source of the changed nets' wiring.

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [required_env ECO_PATCHED_DEF]
set block [ord::get_db_block]

set changed [dict create]
set file [open [required_env ECO_CHANGED_NETS]]
foreach line [split [read $file] \n] {
  if {$line != ""} {
    dict set changed [lindex [split $line \t] 0] 1
  }
}
close $file

# Via origins
# The wire's shape iterator gives a via as its bounding box, so the origin is that box's corner less
# the corner of the via's own shapes.
proc via_corner {via} {
  set x {}
  set y {}
  foreach box [$via getBoxes] {
    lappend x [$box xMin]
    lappend y [$box yMin]
  }
  return [list [tcl::mathfunc::min {*}$x] [tcl::mathfunc::min {*}$y]]
}

# Held nets
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set corners [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      if {![dict exists $corners $via]} {
        dict set corners $via [via_corner $via]
      }
      lassign [dict get $corners $via] dx dy
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco-route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# Layers, tracks and capacities as the flow sets them
source [required_env ECO_TRACKS_TCL]

set congestion [required_env ECO_ROUTE_DIR]/congestion.rpt
global_route -congestion_report_file $congestion {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
set seed [expr {[info exists ::env(OR_SEED)] && $::env(OR_SEED) != "" ? [list -or_seed $::env(OR_SEED)] : {}}]
detailed_route -output_drc [required_env ECO_ROUTE_DIR]/drc.rpt -verbose 1 {*}$seed

# Antennas of the new wires
foreach name [dict keys $changed] {
  check_antennas -net $name -report_file [required_env ECO_ROUTE_DIR]/antenna_[regsub -all {[^A-Za-z0-9_]} $name _].rpt
}

write_def [required_env ECO_ROUTED_DEF]
