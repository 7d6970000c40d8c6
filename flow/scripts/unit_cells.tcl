#!/usr/bin/env tclsh
# Cells and cell area per unit of a flat netlist
#   tclsh unit_cells.tcl NETLIST CELL_LEF...

set netlist [lindex $argv 0]
set areas {}
foreach lef [lrange $argv 1 end] {
  set handle [open $lef r]
  set master ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set areas $master [expr {$width * $height}]
      set master ""
    }
  }
  close $handle
}

set counts {}
set unit_area {}
set handle [open $netlist r]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?([^\s(]+)\s*\($} $line -> master name]} {
    continue
  }
  if {![dict exists $areas $master]} {
    continue
  }
  set unit [lindex [split $name "./"] 0]
  if {![string match u_* $unit] || $unit eq $name} {
    set unit (top)
  }
  if {![dict exists $counts $unit]} {
    dict set counts $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr counts $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $areas $master]}]
}
close $handle
if {[dict size $counts] == 0} {
  puts stderr "unit_cells: no standard cells found in $netlist"
  exit 1
}

puts [format "%-18s %8s %10s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-18s %8d %10.1f" $unit [dict get $counts $unit] [dict get $unit_area $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
puts [format "%-18s %8d %10.1f" total $total $total_area]
