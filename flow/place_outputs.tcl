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

# Port paths beside their pins
# With PORT_PATHS_BESIDE_PINS, the buffers between each port flop and its pin
# follow the flop, which the steps above may have moved, and an output flop's
# other loads (its scan hop, which was stitched before the flop came back to
# its pin) get a buffer of their own beside it. At 1 GHz the west pins leave
# about 200 ps from pin to flop and flop to pin, which a stray buffer or a long
# scan hop on the port net would spend.
proc port_chain {net direction} {
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "in" && [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend chain $inst
        set next [[$inst findITerm Y] getNet]
      }
      if {$direction eq "out" && [$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend chain $inst
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    set net $next
  }
}

if {[info exists ::env(PORT_PATHS_BESIDE_PINS)] && $::env(PORT_PATHS_BESIDE_PINS)} {
  set isolated 0
  set followed 0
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
    set chain [port_chain [$bterm getNet] $direction]
    lassign [$flop getLocation] flop_x flop_y
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst $chain {
      $inst setLocation $flop_x $pin_y
      incr followed
    }
    if {$direction ne "out"} {
      continue
    }
    set first [expr {[llength $chain] > 0 ? [lindex $chain end] : ""}]
    set output_net [[$flop findITerm QN] getNet]
    set others {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$first ne "" && [[$iterm getInst] getName] eq [$first getName]} {
        continue
      }
      lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $others] > 0 && $first ne ""} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others \
        -location [list [expr {$flop_x / double($units)}] [expr {$flop_y / double($units)}]] \
        -buffer_name [regsub -all {\W} $name _]_side -net_name [regsub -all {\W} $name _]_side
      incr isolated
    }
  }
  puts "Port paths: $followed buffers put beside their port flops, $isolated output flops' other loads buffered apart"
  set moved [expr {$moved + $followed + $isolated}]
}

if {$moved > 0} {
  detailed_placement
  check_placement
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
