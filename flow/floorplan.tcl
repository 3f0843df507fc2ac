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
set north_strip 36.0
set bank_channel 20.0
set bank_back_gap 4.0
set bank_to_tag 8.0
set arbiter_gap 30.0
set side_min 20.0
set bank_row_width [expr {4 * (2 * $data_width + $bank_channel) + 3 * $bank_back_gap}]

# Macro y is a multiple of 2.16 um, where the rows meet the M4 tracks of the macros' pins.
# The bank row stands on the tag band, so any height beyond the stack goes to the north strip.
set y_step 2.16
set bank_y [expr {ceil(($margin + $tag_height + $bank_to_tag) / $y_step - 1e-6) * $y_step}]

# Outline
# The larger of three heights wins: the area rule, the macro stack, and the bank row's width at 1.6:1.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height_area [expr {(2 * $margin * ($aspect + 1) + sqrt(4 * $margin * $margin * ($aspect - 1) ** 2 + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set height_stack [expr {$bank_y + $data_height + $north_strip + $margin}]
set height_row [expr {($bank_row_width + 2 * $side_min + 2 * $margin) / $aspect}]
set height [expr {max($height_area, $height_stack, $height_row)}]
set height [expr {ceil($height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set width_step 1.728
set width [expr {ceil($aspect * $height / $width_step - 1e-6) * $width_step}]
set core_utilization [expr {($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, heights %.1f (area) %.1f (stack) %.1f (row) um" \
  $cell_area $macro_area $height_area $height_stack $height_row]
puts [format "Floorplan: die %.3f x %.3f um, utilization %.1f%%" $width $height [expr {100 * $core_utilization}]]

# The flow's own step initializes the same outline again from these two, and the macros keep their places.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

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
# Both face their pins toward the arbiter between them, on the south edge of the core.
set center [expr {$width / 2}]
set x [expr {$margin + round(($center - $arbiter_gap / 2 - $tag_width - $margin) / $site_width) * $site_width}]
place_macro -macro_name [[dict get $tag_macros 0] getName] -location [list $x $margin] -orientation MY -exact
set x [expr {$margin + round(($center + $arbiter_gap / 2 - $margin) / $site_width) * $site_width}]
place_macro -macro_name [[dict get $tag_macros 1] getName] -location [list $x $margin] -orientation R0 -exact
