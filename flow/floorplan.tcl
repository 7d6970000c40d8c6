# Outline, macro row and logic columns, sized from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by region, west to east; what is not listed goes to the south band
set column_units {
  {u_frame u_ct0}
  {u_fft_col u_twiddle}
  {u_ct1 u_fft_row}
  {u_response u_ifft_row u_twiddle_conj}
  {u_ct2 u_ifft_col}
  {u_ct3 u_output}
}
set macro_pairs {u_ct0 u_ct1 u_response u_ct2 u_ct3}
set target_utilization 0.53

# Cell area with scan flops
# Each DFFHQN will become the SDFH of its drive, so its area is counted as that.
set column_area [lrepeat [llength $column_units] 0.0]
set band_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set unit [lindex [split [string trimleft [$inst getName] "\\"] "./"] 0]
  set column -1
  for {set index 0} {$index < [llength $column_units]} {incr index} {
    if {$unit in [lindex $column_units $index]} {
      set column $index
    }
  }
  if {$column < 0} {
    set band_area [expr {$band_area + $area}]
  } else {
    lset column_area $column [expr {[lindex $column_area $column] + $area}]
  }
}
set cell_area [expr {$band_area + [tcl::mathop::+ {*}$column_area]}]

# Core size
# The macro row stands on the south band and reaches the top of the core. The
# band starts at 23 um and grows only if the width would pass 1.38 times the
# height, so that the die stays within the 1.1 to 1.4 aspect limit.
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_area [expr {$macro_area + $cell_area / $target_utilization}]
set band_height 23.0
while {1} {
  set core_height [expr {$band_height + $macro_height}]
  set core_width [expr {$core_area / $core_height}]
  set aspect [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]
  if {$aspect <= 1.38} {
    break
  }
  set band_height [expr {$band_height + $row_height}]
}
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set core_height [expr {ceil(($band_height + $macro_height) / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Frozen outline
# The outline was handed to chip integration, so with FROZEN_CORE (width and
# height in um) the core keeps that size whatever the netlist's area, and the
# band takes the height below the macro row. A netlist whose starting
# utilization in that core falls outside 52% to 54% stops the floorplan: the
# outline must then be decided again.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) frozen_width frozen_height
  set core_width [expr {round($frozen_width / $site_width) * $site_width}]
  set core_height [expr {round($frozen_height / $row_height) * $row_height}]
  set band_height [expr {$core_height - floor($macro_height / $row_height + 0.999999) * $row_height}]
  set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
  if {$utilization < 0.52 || $utilization > 0.54} {
    error "Floorplan: starting utilization [format %.2f [expr {100 * $utilization}]]% in the frozen core $::env(FROZEN_CORE) is outside 52% to 54%"
  }
}
puts "Floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, band [format %.2f $band_height] um,\
  starting utilization [format %.2f [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]%"

# Column widths in proportion to the cells of their units
# Every column gets at least 6 um, so that its rows keep room for taps and
# supply straps beside the 1 um keep-outs.
set minimum_width 6.0
set macro_row_width [expr {2 * [llength $macro_pairs] * $macro_width}]
set free_width [expr {$core_width - $macro_row_width - [llength $column_units] * $minimum_width}]
set column_total [tcl::mathop::+ {*}$column_area]
set x [expr {$margin}]
set columns {}
set macros {}
for {set index 0} {$index < [llength $column_units]} {incr index} {
  set width [expr {$minimum_width + $free_width * [lindex $column_area $index] / $column_total}]
  set x1 [expr {round(($x + $width) / $site_width) * $site_width}]
  if {$index == [llength $column_units] - 1} {
    set x1 [expr {$margin + $core_width}]
  }
  lappend columns [list $x [expr {$margin + $band_height}] $x1 [expr {$margin + $core_height}]]
  set x $x1
  if {$index < [llength $macro_pairs]} {
    lappend macros [list [lindex $macro_pairs $index] $x [expr {$margin + $band_height}]]
    set x [expr {$x + 2 * $macro_width}]
  }
}
set band [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $band_height}]]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Plan for the later steps and the floorplan check
set plan [open $::env(RESULTS_DIR)/floorplan_plan.tcl w]
puts $plan "set plan_die {$::env(DIE_AREA)}"
puts $plan "set plan_core {$::env(CORE_AREA)}"
puts $plan "set plan_band {$band}"
puts $plan "set plan_columns {$columns}"
puts $plan "set plan_column_units {$column_units}"
puts $plan "set plan_macros {$macros}"
puts $plan "set plan_macro_size {$macro_width $macro_height}"
puts $plan "set plan_target_utilization $target_utilization"
close $plan

puts [format "Floorplan: cells %.1f um2 (band %.1f, columns %s), macros %.1f um2" \
  $cell_area $band_area [lmap area $column_area {format %.1f $area}] $macro_area]
puts [format "Floorplan: die %.3f x %.3f um (aspect %.3f), band %.2f um, columns %s" \
  $die_width $die_height [expr {$die_width / $die_height}] $band_height \
  [lmap column $columns {format %.2f [expr {[lindex $column 2] - [lindex $column 0]}]}]]
