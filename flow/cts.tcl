# Clock tree preparation

# SRAM clock pins
# The tree builder would give the macros a tree of their own and clock them far ahead of the
# flops. They are taken off the clock here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"
