# Layout picture from a DEF: openroad -exit scripts/layout_picture.tcl, with DEF, OUT and WIDTH in the environment

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# The supply straps would hide the cells, so this throwaway session drops them unless GRID is set.
set block [ord::get_db_block]
if {![info exists ::env(GRID)]} {
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width $::env(OUT)
