# Netlist and estimated parasitics of a level

# Take inputs from the environment
set odb $::env(CHECK_ODB)
set sdc [file rootname $odb].sdc
set out $::env(CHECK_OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7
puts "level_netlist: reading $odb"

# Read the slow corner's cells
foreach vt {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_SS_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(CHECK_TILE_LIB)]} {
  read_liberty $::env(CHECK_TILE_LIB)
}
read_db $odb
read_sdc $sdc

# Estimate wires as the flow does, and keep them
set ::env(PLATFORM_DIR) $platform
source $::env(CHECK_ROOT)/flow/scripts/wire_rc.tcl
estimate_parasitics -placement -spef_file $out/estimated.spef

# Leave out cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical $out/final.v
set source [open $out/source.txt w]
puts $source $odb
close $source
puts "level_netlist: wrote $out/final.v and $out/estimated.spef"
