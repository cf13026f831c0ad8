# ==============================================================================
# pre_cts.tcl : SRAM clock pins off the tree builder
# ==============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off here and hung
# on the register tree after it is built.
set ::sram_clock_nets [dict create]

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off: [dict size $::sram_clock_nets]"
