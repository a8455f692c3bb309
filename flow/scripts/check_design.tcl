# Supply and macro check after global placement

# Connect the supplies of cells that placement added
global_connect

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

# Find supply pins left unconnected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "check_design: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
puts "check_design: $open_supplies unconnected supply pins"
if {$open_supplies > 0} {
  incr failures
}

# Hold every macro to the die, the grid and its neighbours
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_design: macro $name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check_design: macro $name lies outside the die"
    incr illegal
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "check_design: macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other == $inst || [$other getName] <= $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "check_design: macros $name and [$other getName] overlap"
      incr illegal
    }
  }
}
puts "check_design: [llength $macros] macros, $illegal faults"
if {$illegal > 0} {
  incr failures
}

if {$failures > 0} {
  error "check_design: failed"
}
