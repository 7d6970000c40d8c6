# Setup and hold slack of every timing endpoint at SS under one set of constraints, for the check of the hand-off SDC

foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design cde_engine
read_spef $::env(SPEF)

# Port delays count from the mean clock arrival, as in sign-off. A warning
# while the constraints are read, such as a name that matches nothing, fails.
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $messages
set table [open $::env(SLACK_TABLE) w]
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts $table "warning {$line}"
  }
}
set_propagated_clock [all_clocks]

# The full search first, so that the ends of set_max_delay inside the block
# are endpoints too
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set count 0
foreach pin [sta::endpoints] {
  puts $table [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
close $table
puts "sdc_slacks: $count endpoints under $::env(SDC_FILE)"
