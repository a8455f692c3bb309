# SLVT to LVT swap

# ABC maps for speed and picks SLVT for most gates. Start every gate at LVT, so
# that later repair brings SLVT back only where a path needs it.
set lvt_swapped 0
set lvt_db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  set twin [$lvt_db findMaster "[string range $name 0 end-2]L"]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr lvt_swapped
  }
}
puts "lvt_swap: moved $lvt_swapped cells from SLVT to LVT"
