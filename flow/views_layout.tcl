# The routed block from its final DEF, with the libraries of one corner and its parasitics where given

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(VIEWS_LIBS)]} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(VIEWS_DEF)
if {[info exists ::env(VIEWS_SPEF)]} {
    read_spef $::env(VIEWS_SPEF)
}
