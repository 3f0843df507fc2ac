# Outline and macro placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area to place
# Flops count at the size of their scan twin, since the swap comes after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])Q?N?x\d+(_ASAP7_75t_\w+)$} [$master getName] {SDF\1x1\2} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macros by name
set data_macros [dict create]
set tag_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == "fakeram_256x128" && [regexp {u_data_bank_(\d)\W+u_sram_(lo|hi)\W+u_macro$} $name -> bank half]} {
    dict set data_macros $bank $half $inst
  } elseif {$master == "fakeram7_64x256" && [regexp {u_tag_pipe_(\d)\W+u_tag_sram\W+u_macro$} $name -> half]} {
    dict set tag_macros $half $inst
  }
}
if {[dict size $data_macros] != 4 || [dict size $tag_macros] != 2} {
  error "expected 8 data and 2 tag macros, found [dict size $data_macros] banks and [dict size $tag_macros] tag halves"
}
set data_master [[dict get $data_macros 0 lo] getMaster]
set tag_master [[dict get $tag_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]

# Floorplan dimensions, derived in the floorplan document
set site_width 0.054
set row_height 0.27
set margin 2.16
set bank_channel $::env(FLOORPLAN_BANK_CHANNEL)
set bank_back_gap 4.0
set tag_gap $::env(FLOORPLAN_TAG_GAP)
set tag_side $::env(FLOORPLAN_TAG_SIDE)
set tag_pins $::env(FLOORPLAN_TAG_PINS)
set stack_gap 2.4
set strip_min 28.0
set side_min 20.0
set bank_row_width [expr {4 * (2 * $data_width + $bank_channel) + 3 * $bank_back_gap}]

# Outline
# The height is the specification's outline, 1.6:1 at a starting utilization of 50%, rounded to two
# rows. The width follows at 1.6:1, rounded up to 32 sites and nine M7 reservation periods.
set aspect $::env(FLOORPLAN_ASPECT)
set height $::env(FLOORPLAN_DIE_HEIGHT)
if {abs($height / (2 * $row_height) - round($height / (2 * $row_height))) > 1e-6} {
  error "die height $height um is not a whole number of row pairs"
}
set width_step 1.728
set width [expr {ceil($aspect * $height / $width_step - 1e-6) * $width_step}]
set core_utilization [expr {($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um (%.0f um2), utilization %.1f%%" $width $height [expr {$width * $height}] [expr {100 * $core_utilization}]]
if {$core_utilization > $::env(FLOORPLAN_UTILIZATION) + 0.02} {
  error [format "utilization %.1f%% is more than 2 points over the %.0f%% start" [expr {100 * $core_utilization}] [expr {100 * $::env(FLOORPLAN_UTILIZATION)}]]
}
if {$bank_row_width + 2 * $side_min + 2 * $margin > $width} {
  error [format "bank row of %.2f um leaves less than %.0f um at each end of a %.3f um die" $bank_row_width $side_min $width]
}

# The flow's own step initializes the same outline again from these two, and the macros keep their places.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

# Macro stack
# Macro y is a multiple of 2.16 um, where the rows meet the M4 tracks of the macros' pins. The tag
# macros and the bank row stand with only a narrow gap between them, so the strip on the far side of
# the bank row takes the rest of the height.
set y_step 2.16
set core_top [expr {$height - $margin}]
if {$tag_side == "south"} {
  set tag_y $margin
  set bank_y [expr {ceil(($tag_y + $tag_height + $stack_gap) / $y_step - 1e-6) * $y_step}]
  set strip [expr {$core_top - $bank_y - $data_height}]
} else {
  set tag_y [expr {floor(($core_top - $tag_height) / $y_step + 1e-6) * $y_step}]
  set bank_y [expr {floor(($tag_y - $stack_gap - $data_height) / $y_step + 1e-6) * $y_step}]
  set strip [expr {$bank_y - $margin}]
}
puts [format "Floorplan: tag macros at y %.2f, bank row at y %.2f, strip %.2f um" $tag_y $bank_y $strip]
if {$strip < $strip_min} {
  error [format "the strip beside the bank row is %.2f um, under %.0f um" $strip $strip_min]
}

# Bank row
# Each bank's lo macro is mirrored so that its pins face the hi macro across the bank channel.
set x [expr {$margin + round(($width - 2 * $margin - $bank_row_width) / 2 / $site_width) * $site_width}]
foreach bank {0 1 2 3} {
  place_macro -macro_name [[dict get $data_macros $bank lo] getName] -location [list $x $bank_y] -orientation MY -exact
  set x_hi [expr {$x + $data_width + $bank_channel}]
  place_macro -macro_name [[dict get $data_macros $bank hi] getName] -location [list $x_hi $bank_y] -orientation R0 -exact
  set x [expr {$x_hi + $data_width + $bank_back_gap}]
}

# Tag macros
# Either both face their pins toward the arbiter between them, or both face away from it, toward
# their own tag pipelines.
set orient_west [expr {$tag_pins == "inward" ? "MY" : "R0"}]
set orient_east [expr {$tag_pins == "inward" ? "R0" : "MY"}]
set center [expr {$width / 2}]
set x [expr {$margin + round(($center - $tag_gap / 2 - $tag_width - $margin) / $site_width) * $site_width}]
place_macro -macro_name [[dict get $tag_macros 0] getName] -location [list $x $tag_y] -orientation $orient_west -exact
set x [expr {$margin + round(($center + $tag_gap / 2 - $margin) / $site_width) * $site_width}]
place_macro -macro_name [[dict get $tag_macros 1] getName] -location [list $x $tag_y] -orientation $orient_east -exact

