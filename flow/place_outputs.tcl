# Port flops beside their pins, and placed views for sign-off and the equivalence check

# The placer can pull a port flop with a wide fan-out (in_valid, in_start)
# away from its pin, onto a part of the tree far from the mean arrival that
# the port delays count from. Every port flop more than 20 um from its pin
# is put back beside it and the placement legalized.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_flop {net direction} {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[string match BUF* $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(in|out)_} $name -> direction]} {
    continue
  }
  if {$name eq "in_accept"} {
    set direction out
  }
  set flop [port_flop [$bterm getNet] $direction]
  if {$flop eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$flop getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= 20 * $units} {
    continue
  }
  set width [[$flop getMaster] getWidth]
  if {$pin_x < ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMin] + 2 * $units}]
  } else {
    set x [expr {[$core xMax] - 2 * $units - $width}]
  }
  $flop setLocation $x $pin_y
  puts "Port flop [$flop getName] put beside $name"
  incr moved
}
if {$moved > 0} {
  detailed_placement
  check_placement
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
