# The tree builder puts SRAMs on the tiles' macro tree, which clocks them far
# ahead of the registers that drive them. Their clock pins are taken off the
# clock net here and joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 993 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
