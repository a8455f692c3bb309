# Flat design of both levels

# Find a level's netlist and a corner's parasitics. A sign-off run holds
# layout/final.v and parasitics/CORNER.spef, and level_netlist.tcl writes
# final.v and estimated.spef beside each other.
proc level_files {folder corners} {
  set netlist $folder/layout/final.v
  if {![file exists $netlist]} {
    set netlist $folder/final.v
    if {[file exists $folder/source.txt]} {
      set handle [open $folder/source.txt]
      puts "flat: $folder exported from [string trim [read $handle]]"
      close $handle
    }
  }
  if {![file exists $netlist]} {
    error "no netlist in $folder"
  }
  set spefs {}
  foreach corner $corners {
    set spef $folder/parasitics/$corner.spef
    if {![file exists $spef]} {
      set spef $folder/estimated.spef
    }
    if {![file exists $spef]} {
      error "no parasitics for $corner in $folder"
    }
    dict set spefs $corner $spef
  }
  return [list $netlist $spefs]
}

# Load corners and cells
suppress_msg 1111 1140 1212
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners {*}$check_corners
foreach corner $check_corners {
  foreach vt {RVT LVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
    }
  }
  # The SRAM has only a typical view, which the SDC derates.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# Link the top with the tile's own netlist
lassign [level_files $::env(CHECK_TOP) $check_corners] top_netlist top_spefs
lassign [level_files $::env(CHECK_TILE) $check_corners] tile_netlist tile_spefs
puts "flat: top netlist $top_netlist"
puts "flat: tile netlist $tile_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design dibbler_shf
set tiles [get_cells -filter "ref_name == shf_tile" *]
if {![llength $tiles]} {
  error "the top holds no shf_tile"
}
puts "flat: [llength $tiles] tile copies, [llength [get_cells -hierarchical *]] instances"

# Read parasitics, each tile copy's under its own path. They are read once for
# every corner, because OpenSTA drops the earlier files of a corner when a file
# is read with -corner. ASAP7 has one set of extraction rules, so the corners'
# files must be the same.
foreach spefs [list $top_spefs $tile_spefs] {
  set first [lindex [dict values $spefs] 0]
  foreach spef [dict values $spefs] {
    if {[catch {exec cmp -s $first $spef}]} {
      error "$first and $spef differ, and this check reads one set of parasitics"
    }
  }
}
set top_spef [lindex [dict values $top_spefs] 0]
set tile_spef [lindex [dict values $tile_spefs] 0]
puts "flat: top parasitics $top_spef"
read_spef $top_spef
puts "flat: tile parasitics $tile_spef"
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
