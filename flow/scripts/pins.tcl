# Pin placement by edge

# Spread pins evenly over part of an edge, on the tracks of the given layer.
# The span runs along the edge in um, west to east or south to north.
proc place_edge {names edge layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {south north}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set tracks [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 1.0} {
    error "place_edge: [llength $names] pins do not fit on the $edge edge"
  }

  # Pin centers sit half a pin length inside the die
  set half_length 0.096
  switch $edge {
    south { set fixed [expr {[$die yMin] / double($dbu) + $half_length}] }
    north { set fixed [expr {[$die yMax] / double($dbu) - $half_length}] }
    west  { set fixed [expr {[$die xMin] / double($dbu) + $half_length}] }
    east  { set fixed [expr {[$die xMax] / double($dbu) - $half_length}] }
  }
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set size [list [expr {double($width) / $dbu}] [expr {2 * $half_length}]]
  if {!$vertical} {
    set size [lreverse $size]
  }

  set index 0
  foreach name $names {
    set along [expr {[lindex $tracks [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
    set location [expr {$vertical ? [list $along $fixed] : [list $fixed $along]}]
    place_pin -pin_name $name -layer $layer -pin_size $size -location $location \
      -force_to_die_boundary
    incr index
  }
  puts "place_edge: [llength $names] pins on the $edge edge, $layer"
}
