# M7 reservation and router layers

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set period [expr {3 * $pitch}]
set die [$block getDieArea]

# The top's bus takes every third M7 track, so the block keeps two patterns of that period.
# The grid is made by odb calls so that no later step realigns it.
set old [$block findTrackGrid $m7]
lassign [$old getGridPatternX 0] first_x
lassign [$old getGridPatternY 0] first_y count_y step_y
odb::dbTrackGrid_destroy $old
set grid [odb::dbTrackGrid_create $block $m7]
foreach offset [list 0 $pitch] {
  set start [expr {$first_x + $offset}]
  set count [expr {([$die xMax] - $start) / $period + 1}]
  $grid addGridPatternX $start $count $period
}
$grid addGridPatternY $first_y $count_y $step_y

# Router capacity
# The router takes M7's capacity from the mean step of the two patterns, which rounds to about 8% more
# than two tracks in three. The larger adjustment on M7 takes that back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 [expr {1 - (1 - $::env(ROUTING_LAYER_ADJUSTMENT)) * 0.925}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
