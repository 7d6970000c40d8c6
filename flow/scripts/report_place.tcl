# Placed design against its constraints at the slow corner
#   laypnr -exit report_place.tcl   with RESULTS, SDC, LIBS_SS and LIBS_MACRO in the environment
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or a supply pin off the grid.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb

# Every object query in the constraints must match something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::${query}_as_given
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [::sta::QUERY_as_given {*}$args]
    if {[llength $found] == 0} {
      fail "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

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
puts "Placed timing, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set count 0
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  } else {
    incr count
  }
}
puts "Placed instances: [expr {$count + $taps}] ($count without $taps taps)"
report_design_area

if {$failures > 0} {
  puts "report_place: $failures failures"
  exit 1
}
puts "report_place: constraints, macros and supplies clean"
