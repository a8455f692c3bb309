# Dibbler-SHF clock tree preparation

# Take the SRAMs' clock pins off their nets
# The tree builder would put the SRAMs on the tiles' macro tree and clock them
# far ahead of the flops, so they join the register tree after it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "pre_cts: took [dict size $::sram_clock_nets] SRAM clock pins off the tree"

# Take the tiles' clock pins off their nets
# Each tile gets a buffer of its own after the tree, hung where its registers
# meet the top's, as the SRAMs do.
set ::tile_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "shf_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::tile_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "pre_cts: took [dict size $::tile_clock_nets] tile clock pins off the tree"
