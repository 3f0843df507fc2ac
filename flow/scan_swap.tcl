# Scan flops

set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DH|DL|SDF)} $name]} {
    error "[$inst getName] is a $name, which the scan swap does not take"
  }
}

# Swap each flop for its scan twin of the same edge and threshold voltage
# SDFH has only QN, and it inverts like DFFHQN. A flop with a true Q gets an inverter on D.
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])Q?N?x\d+(_ASAP7_75t_\w+)$} $master_name {SDF\1x1\2} twin]} {
    error "$name is a $master_name, which has no scan twin"
  }
  set d [[$inst findITerm D] getNet]
  set clk [[$inst findITerm CLK] getNet]
  set output [$inst findITerm QN]
  set true_q 0
  if {$output == "NULL"} {
    set output [$inst findITerm Q]
    set true_q 1
  }
  set q [$output getNet]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm CLK] connect $clk
  if {$q != "NULL"} {
    [$scan findITerm QN] connect $q
  }
  if {$true_q} {
    set inverter_master [$db findMaster [regsub {^SDF[HL]x1} $twin INVx1]]
    set inverter [odb::dbInst_create $block $inverter_master "$name.d_invert"]
    set d_inverted [odb::dbNet_create $block "$name.d_inverted"]
    [$inverter findITerm A] connect $d
    [$inverter findITerm Y] connect $d_inverted
    [$scan findITerm D] connect $d_inverted
    incr inverted
  } else {
    [$scan findITerm D] connect $d
  }
}
puts "Scan swap: [llength $flops] flops, $inverted of them with an inverter on D"
