# Placed design against its constraints, setup at the slow corner and hold at the fast one

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Slow corner for setup, fast corner for hold; the SRAM has its typical view in both
define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(LIBS_MACRO)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# After the tree, clocks are propagated and port delays count from the mean
# arrival at the registers.
if {$::env(STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}

# Wires before the constraints
# With PARASITICS_BEFORE_SDC, stages after the tree get their wires first, so
# that the port delays' reference pins are picked from clock arrivals with
# wires, as sign-off picks them.
proc stage_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[regexp {^[56]_} $::env(STAGE)]} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
if {$::env(STAGE) ne "3_place" && [info exists ::env(PARASITICS_BEFORE_SDC)] && $::env(PARASITICS_BEFORE_SDC) eq "1"} {
  stage_parasitics
}

# Constraints: any warning while reading them, such as a name that matches
# nothing, fails the run. STA-1122 is left out: after the tree, reading the
# constraints times the design, and the kit's fast view of XOR2 and XNOR2
# lacks an arc that its slow view has.
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC)
}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![regexp {STA-1122} $line]} {
    fail "constraints: $line"
  }
}
# Routed stages are timed on their extracted wires. Without -for_timing the
# extraction reaches the timer only through a SPEF, and timing would see no wires.
stage_parasitics

# Unconstrained endpoints and clocks
set findings [with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
puts $report
if {[regexp {Warning} $report]} {
  fail "check_setup has findings"
}

# Macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
check_placement -verbose

# Supply pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Timing
report_units
puts "Timing after $::env(STAGE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$::env(STAGE) ne "3_place"} {
  report_clock_skew -digits 1
  report_clock_min_period
}

set count 0
set taps 0
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    incr taps
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    incr fillers
  } else {
    incr count
  }
}
puts "Placed instances: [expr {$count + $taps}] ($count without $taps taps)"
puts "Fillers and decaps: $fillers"
report_design_area

if {$failures > 0} {
  puts "report_place: $failures failures"
  exit 1
}
puts "report_place: constraints, macros and supplies clean"
