# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump lattice
# The phase centres the lattice on the die, so every 16 um pad lies whole inside it. pdn_post.tcl reads these.
set ::bump_pitch 50.0
set ::bump_pad 16.0
set ::bump_columns [expr {int(floor(($width - $::bump_pad) / $::bump_pitch)) + 1}]
set ::bump_rows [expr {int(floor(($height - $::bump_pad) / $::bump_pitch)) + 1}]
set ::bump_x0 [expr {($width - ($::bump_columns - 1) * $::bump_pitch) / 2}]
set ::bump_y0 [expr {($height - ($::bump_rows - 1) * $::bump_pitch) / 2}]

# Core grid
# Strap offsets are to the strap's centre line. M8 lies straight over M6 for the M7 landings.
# M9 repeats eight times in a bump pitch and puts a VDD and a VSS strap either side of each pad's centre.
set m6_offset 2.7
set m9_pitch [expr {$::bump_pitch / 8}]
set m9_offset [expr {$::bump_x0 - $m9_pitch / 4 - $core_x}]
set m9_offset [expr {$m9_offset - floor($m9_offset / $m9_pitch) * $m9_pitch}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
