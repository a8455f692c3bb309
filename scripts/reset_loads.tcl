# Cells behind a reset pin

# Find the cells that a net reaches through buffers
proc reset_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend loads {*}[reset_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}
