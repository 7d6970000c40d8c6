# Input port paths before detailed routing

# The repairs before routing size every cell for area and slack and take
# back any cell that an earlier step chose for the input port paths, so
# the choice is made here, after the last of them. The hold that the paths
# lose at the fast corner is repaired by the ECO on the routed database.
if {[info exists ::env(INPUT_PORT_FLOP_CELL)]} {
  source [file join [file dirname [info script]] port_paths.tcl]
  set block [ord::get_db_block]
  global_route -start_incremental
  set flops [input_port_flops $block $::env(INPUT_PORT_FLOP_CELL)]
  set buffers [input_port_buffers_lvt $block]
  detailed_placement
  check_placement
  global_route -end_incremental
  puts "Input port paths: $flops flops to $::env(INPUT_PORT_FLOP_CELL), $buffers buffers to low Vt"
}
