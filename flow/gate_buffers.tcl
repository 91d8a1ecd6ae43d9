# A clock gate of a few registers may be left by the tree builder without a tree, with the registers
# on the gate's own net; each such gate then drives them through one buffer, so that every gate has a
# tree behind it.
proc buffer_gated_registers {} {
  global block gate_buffer_cell
  set gate_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set gated [get_nets -quiet -of_objects [get_pins [$inst getName]/GCLK]]
    if {$gated eq ""} continue
    set loads {}
    foreach pin [get_pins -of_objects $gated -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} continue
    insert_buffer -buffer_cell $gate_buffer_cell -load_pins $loads -buffer_name gate_buffer -net_name gate_net
    incr gate_buffers
  }
  puts "clock tree: $gate_buffers clock gates drive their registers through one $gate_buffer_cell"
}
