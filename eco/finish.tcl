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
write_db $::env(RESULTS_DIR)/5_route.odb
