# LEF abstract of the routed block

source [file join [file dirname [info script]] views_layout.tcl]

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$tech getDbUnitsPerMicron]

# Reserved M7 track
# The block's M7 grid has two patterns with a step of three pitches. The third track of each period is
# the top's, and so is everything closer to its centre line than half a wire and one spacing.
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set period [expr {3 * $pitch}]
set grid [$block findTrackGrid $m7]
if {[$grid getNumGridPatternsX] != 2} {
    error "M7 has [$grid getNumGridPatternsX] track patterns, not the block's two"
}
set taken {}
for {set index 0} {$index < 2} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    if {$step != $period} {
        error "M7 track pattern $index steps [expr {double($step) / $microns}] um, not three pitches"
    }
    lappend taken [expr {($origin - [$die xMin]) % $period}]
}
foreach slot {1 2} {
    set reserved [expr {([lindex $taken 0] + $slot * $pitch) % $period}]
    if {$reserved ni $taken} break
}
set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

# The tool's abstract blocks every layer that the block uses over the whole die, M7 included. Shape by
# shape it would grow M7 wires across the reserved tracks as well, or take about 100 MB without growth.
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle

# M7 in stripes
# The whole-die M7 obstruction is cut into stripes that leave every reserved track and its keep-out
# open. The layout's M7 reservation check has shown that no shape of the block lies in those gaps.
proc um {value} {
    format %.3f [expr {double($value) / $::microns}]
}
set stripes {}
set left [$die xMin]
for {set centre [expr {[$die xMin] + $reserved}]} {$centre - $keep < [$die xMax]} {incr centre $period} {
    if {$centre - $keep > $left} {
        lappend stripes "     RECT  [um $left] [um [$die yMin]] [um [expr {$centre - $keep}]] [um [$die yMax]] ;"
    }
    set left [expr {$centre + $keep}]
}
if {$left < [$die xMax]} {
    lappend stripes "     RECT  [um $left] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
}

set obstruction [string first "\n  OBS\n" $text]
if {$obstruction < 0} {
    error "the abstract has no obstruction"
}
set head [string range $text 0 $obstruction]
set obs [string range $text $obstruction+1 end]
if {![regsub {(\n\s*LAYER M7 ;\n)(\s*RECT[^;]*;\n)+} $obs "\\1[join $stripes \n]\n" obs]} {
    error "the abstract has no M7 obstruction to cut"
}

# Cut layers
# The tool obstructs no cut layer, though the block's vias fill V1 to V8 over the die. A top could not use
# them, since a metal that it cannot reach lies on one side of each, but the abstract says so itself.
set cuts {}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[$tech findLayer $layer] eq "NULL"} {
        error "the technology has no layer $layer"
    }
    if {[regexp "\\mLAYER $layer ;" $obs]} {
        error "the abstract already obstructs $layer"
    }
    append cuts "    LAYER $layer ;\n     RECT  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
}
set obs [string replace $obs 0 [string length "  OBS\n"]-1 "  OBS\n$cuts"]

# Nothing above M9
foreach layer {V9 Pad} {
    if {[regexp "\\mLAYER $layer ;" $text]} {
        error "the abstract has shapes on $layer, above M9"
    }
}

set handle [open $::env(VIEWS_LEF) w]
puts -nonewline $handle "$head$obs"
close $handle
file delete $raw
puts "abstract: [llength $stripes] M7 stripes leave the reserved tracks at [um $reserved] um plus multiples of [um $period] um open"
