# Spliced DEF into the database that the flow's final stage takes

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
read_def [required_env ECO_SPLICED_DEF]

# Spare flags
# A DEF carries no dont_touch, so the spare gates, the tie cells and their tie nets get it again as the
# layout flow set it. The spare flops stay free, as there.
set block [ord::get_db_block]
set flagged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_flop_0 $name]} {
    $inst setDoNotTouch 1
    incr flagged
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco finish: $flagged spare cells dont_touch"
write_db $::env(RESULTS_DIR)/5_route.odb
