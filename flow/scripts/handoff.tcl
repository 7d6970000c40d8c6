# Hand-off views of the final layout, one view a session: VIEW is abstract, liberty or sdc (in OpenSTA)

set view $::env(VIEW)
set output $::env(VIEW_OUT)

# Timing views: the slow corner alone, so that nothing of another corner
# reaches the model or the reference pins of the port delays
if {$view ne "abstract"} {
  foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
    read_liberty $lib
  }
}

# Constraints of one mode, with the port delays' reference pins resolved on
# the final netlist and parasitics, so that the file needs no helper script.
# This view is written by OpenSTA, not the layout tool: in shift mode the
# layout tool takes as reference a register behind a clock gate whose test
# enable is held at 1, which OpenSTA sees without a rising clock edge, so
# every port delay counted from it would be dropped there.
if {$view eq "sdc"} {
  read_verilog $::env(RESULTS)/6_final.v
  link_design cde_engine
  read_spef $::env(RESULTS)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp -digits 3 $output
  exit
}

read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]

# Liberty model at SS
# The constraints come without set_driving_cell, so that the writer cannot
# count the clock pin's driver into the arcs of the model.
if {$view eq "liberty"} {
  read_spef $::env(RESULTS)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name cde_engine_ss -cell_name cde_engine $output
  exit
}

# Abstract LEF
# The writer's obstructions cover each layer in use over the whole die, the
# pins too. They are written again here: M1 to M8 over the die less a notch
# around each signal pin, one track pitch wider on each side and deeper, and
# M9 between the VDD and VSS straps, which are the block's supply pins.

# Rectangles over the die less the holes, built in vertical slabs
proc cover {die holes} {
  lassign $die left bottom right top
  set xs [list $left $right]
  foreach hole $holes {
    lappend xs [expr {max($left, [lindex $hole 0])}] [expr {min($right, [lindex $hole 2])}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left <= $x0 && $hole_right >= $x1} {
        lappend cuts [list $hole_bottom $hole_top]
      }
    }
    set free {}
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_bottom cut_top
      if {$cut_bottom > $y} {
        lappend free [list $y $cut_bottom]
      }
      set y [expr {max($y, $cut_top)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    set still_open {}
    foreach span $free {
      if {[dict exists $open $span]} {
        set index [dict get $open $span]
        lset rects $index 2 $x1
      } else {
        set index [llength $rects]
        lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
      }
      dict set still_open $span $index
    }
    set open $still_open
  }
  return $rects
}

set raw $output.raw
write_abstract_lef -bloat_occupied_layers $raw

set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set holes [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grow [expr {$supply ? 0 : [$layer getPitch]}]
      dict lappend holes [$layer getName] [list \
        [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
}

# The writer's obstructions on other layers (implants) are kept as they are.
set input [open $raw r]
set text [read $input]
close $input
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\nEND cde_engine" $text]
if {$start < 0 || $stop < 0} {
  error "handoff: no OBS section in $raw"
}
set lines {}
set kept 1
foreach line [split [string range $text $start+7 $stop] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set kept [expr {$name ni $metals}]
  }
  if {$kept && [string trim $line] ne ""} {
    lappend lines $line
  }
}
foreach metal $metals {
  set holes_here [expr {[dict exists $holes $metal] ? [dict get $holes $metal] : {}}]
  lappend lines "    LAYER $metal ;"
  foreach rect [cover $die $holes_here] {
    lappend lines "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}] { }] ;"
  }
}
set out [open $output w]
puts -nonewline $out [string range $text 0 $start]
puts $out "  OBS"
puts $out [join $lines "\n"]
puts -nonewline $out [string range $text $stop+1 end]
close $out
file delete $raw
puts "handoff: $output with [llength [$block getBTerms]] pins"
