# Pins of the 1.2 GHz grade at the 1.1 GHz grade's places

# The pin placer has already run and the table then moves every pin, so global placement sees them where a
# top expects either grade. A pin of the netlist that the table lacks, or the other way round, stops the run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set table [file join [file dirname [info script]] pins_1200.tsv]

set file [open $table]
set placed 0
set seen [dict create]
while {[gets $file line] >= 0} {
  if {$line == "" || [string index $line 0] == "#"} {
    continue
  }
  lassign [split $line "\t"] name layer_name x1 y1 x2 y2
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    error "pins_1200: $name of $table is not a port"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer == "NULL"} {
    error "pins_1200: $name is on $layer_name, which the technology lacks"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $pin setPlacementStatus PLACED
  dict set seen $name 1
  incr placed
}
close $file

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net != "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $seen [$port getName]]} {
    error "pins_1200: port [$port getName] is not in $table"
  }
}
puts "pins_1200: $placed pins placed from $table"
