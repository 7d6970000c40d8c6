# Hold ECO on the routed database, timed on parasitics extracted from its wires

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(LIBS_MACRO)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# With PARASITICS_BEFORE_SDC, the wires are extracted before the constraints
# are read, so that each port delay's reference pin is picked from the
# extracted clock arrivals, as sign-off picks it, and again after them for
# the loads that they set.
if {$::env(PARASITICS_BEFORE_SDC) eq "1"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $rules
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE)

# Hold budget for the clock pins, as in the repair after the clock tree
set pair_hold [expr {8 + $::env(CLOCK_PAIR_SKEW)}]
set_clock_uncertainty -hold $pair_hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold $pair_hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_args {}
if {$::env(SETUP_SLACK_MARGIN) ne ""} {
  set hold_args [list -setup_margin $::env(SETUP_SLACK_MARGIN)]
}
set port_paths_lvt [expr {$::env(INPUT_PORT_FLOP_CELL) ne ""}]
set port_hold [expr {[info exists ::env(PORT_HOLD_UNCERTAINTY)] && $::env(PORT_HOLD_UNCERTAINTY) ne ""}]
if {$port_paths_lvt || $port_hold} {
  source [file join [file dirname [info script]] port_paths.tcl]
}

# Port flops' hold
# With PORT_HOLD_UNCERTAINTY, the port flops behind the input ports take
# that hold uncertainty in place of their clock's, so that the rounds pad
# their paths further than the rest. With PORT_LVT_FIRST, each round swaps
# the port paths' buffers to low Vt before it pads them, so that the swap
# does not take back the delay that the round has just added.
set port_lvt_first [expr {[info exists ::env(PORT_LVT_FIRST)] && $::env(PORT_LVT_FIRST) eq "1"}]
if {$port_hold} {
  set port_clock_pins {}
  foreach port [input_ports $block] {
    lassign [input_port_path $block $port] buffers flop
    if {$flop eq ""} {
      error "no port flop behind $port"
    }
    lappend port_clock_pins [get_pins [$flop getName]/CLK]
  }
  set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $port_clock_pins
  puts "Port flops: [llength $port_clock_pins] with $::env(PORT_HOLD_UNCERTAINTY) ps of hold uncertainty"
}

# Every net's pins and the places of their cells, to find the nets that a round touched
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc report_slack {label} {
  puts "$label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  report_tns -digits 1
}

proc cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

extract_parasitics -for_timing -ext_model_file $rules
report_slack "Routed"
report_checks -path_delay min -group_path_count 20 -format end -digits 1

# Nets whose pins changed or whose cells moved since the shapes in before
# lose their wires and are routed again, and fill goes back in the gaps.
proc route_again {block before label cells drc_report} {
  set after [net_shapes $block]
  set touched 0
  dict for {name pins} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "$label: [expr {[cell_count $block] - $cells}] cells added, $touched routed nets opened"
  global_route -end_incremental

  detailed_route -output_drc $drc_report -verbose 1
  filler_placement {FILLER* DECAP*}
  global_connect
  check_placement
}

# Scan chain ends near the mean arrival
# With SCAN_ENDS_NEAR_MEAN, a chain whose last flop stands on a late or early
# leaf takes a flop nearer the mean as its last, and the nets that changed
# are routed again.
if {[info exists ::env(SCAN_ENDS_NEAR_MEAN)] && $::env(SCAN_ENDS_NEAR_MEAN) eq "1"} {
  set before [net_shapes $block]
  set cells [cell_count $block]
  remove_fillers
  global_route -start_incremental
  source [file join [file dirname [info script]] scan_ends.tcl]
  route_again $block $before "Scan end round" $cells $::env(REPORTS)/5_eco_drc_scan_ends.rpt
  extract_parasitics -for_timing -ext_model_file $rules
  report_slack "After the scan end round"
}

# Slew of the test-mode trees
# With ECO_CONSTANT_NET_SLEW, the scan_en and scan_mode trees are repaired
# for slew and load with their case analysis lifted. Repair leaves nets that
# case analysis holds alone, but sign-off limits their slew in both modes.
if {[info exists ::env(ECO_CONSTANT_NET_SLEW)] && $::env(ECO_CONSTANT_NET_SLEW) eq "1"} {
  set before [net_shapes $block]
  set cells [cell_count $block]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  remove_fillers
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement
  route_again $block $before "ECO slew round" $cells $::env(REPORTS)/5_eco_drc_slew.rpt
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  extract_parasitics -for_timing -ext_model_file $rules
  report_slack "After the slew round"
}

# Each round pads the ends under the margin, then routes again only the nets
# whose pins changed or whose cells moved.
set round 0
while {[worst_slack -min] < $hold_margin && $round < $::env(ECO_ROUNDS)} {
  incr round
  set before [net_shapes $block]
  set cells [cell_count $block]

  remove_fillers
  global_route -start_incremental
  if {$port_paths_lvt && $port_lvt_first} {
    puts "ECO round $round: [input_port_buffers_lvt $block] buffers on the input port paths to low Vt"
  }
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_args
  if {$port_paths_lvt && !$port_lvt_first} {
    puts "ECO round $round: [input_port_buffers_lvt $block] buffers on the input port paths to low Vt"
  }
  detailed_placement
  check_placement

  route_again $block $before "ECO round $round" $cells $::env(REPORTS)/5_eco_drc_$round.rpt

  extract_parasitics -for_timing -ext_model_file $rules
  report_slack "After round $round"
}

report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
write_db $::env(RESULTS)/5_eco.odb
