# Ports that meet logic straight
# Timing repair can take a port's buffer out when it rebuilds the net behind it, so each ECO round puts one
# back. This is left to the ECO, because a buffer put back at placement moves every later stage of the
# layout. One inverter that repair made of the buffer counts as a buffer.
proc restore_port_buffers {} {
  set restored 0
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $loads] ref_name]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $net -buffer_name port_buffer -net_name port_buffer
    incr restored
  }
  puts "ports: $restored input buffers put back"

  # Output ports driven straight by logic. The refit takes synthesis's output buffers out with the others,
  # so an output whose register also feeds logic is left with none.
  set restored 0
  foreach port [all_outputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $drivers] ref_name]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $net -buffer_name port_buffer -net_name port_buffer
    incr restored
  }
  puts "ports: $restored output buffers put back"
}
