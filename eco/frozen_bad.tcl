# Bad case of the frozen check: the ECO's layout with one base cell moved east by one site

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
}

read_db [required_env ECO_ODB]
set block [ord::get_db_block]

# The first logic cell by name that no ECO touches: neither a spare, fill, tap nor macro
set names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match spare_* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  lappend names [$inst getName]
}
set inst [$block findInst [lindex [lsort $names] 0]]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y

write_def [required_env ECO_BAD_DEF]
set file [open [required_env ECO_BAD_NOTE] w]
puts $file [string map {\\ {}} [$inst getName]]
close $file
puts "frozen bad case: [$inst getName] ([[$inst getMaster] getName]) moved from $x $y to [expr {$x + $site}] $y"
