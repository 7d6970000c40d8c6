# Holds a placed database and the flow's settings to the floorplan and scan targets

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

read_db $::env(CHECK_DB)
source $::env(RESULTS)/floorplan_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 1.1 || $aspect > 1.4} {
  fail "$outline is outside 1.1 to 1.4"
} else {
  pass $outline
}

# Macros: one row, data-flow order, bank 0 R0 and bank 1 MY, inside the core
set core [$block getCoreArea]
set previous_x -1
set row_y ""
foreach pair $plan_macros {
  set unit [lindex $pair 0]
  foreach bank {0 1} orientation {R0 MY} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "${unit}?u_bank${bank}?u_ram" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "$unit bank $bank: [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    if {$row_y eq ""} {
      set row_y [$box yMin]
    } elseif {[$box yMin] != $row_y} {
      fail "$name is not in the macro row"
    }
    if {[$box xMin] <= $previous_x} {
      fail "$name is out of data-flow order"
    }
    set previous_x [$box xMin]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is not fixed"
    }
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 10} {
  fail "$macro_count macros, not 10"
} else {
  pass "10 macros in one row, west to east $plan_macros"
}

# Keep-outs: no standard cell within 1 um of a macro
set keepout [expr {round(1.0 * $dbu) - 1}]
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside the 1 um macro keep-outs"
} else {
  pass "macro keep-outs clear"
}

# Utilization by region: standard cells (taps aside) over the region's area
# less macros and keep-outs
set regions [list band $plan_band]
set index 0
foreach column $plan_columns {
  lappend regions "column $index" $column
  incr index
}
set free {}
set used {}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    set dx [expr {min($x1, [um $mx1]) - max($x0, [um $mx0])}]
    set dy [expr {min($y1, [um $my1]) - max($y0, [um $my0])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - $dx * $dy}]
    }
  }
  dict set free $name $area
  dict set used $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $name [expr {[dict get $used $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
}
set lowest 0.30
set highest 0.75
dict for {name area} $free {
  set utilization [expr {[dict get $used $name] / $area}]
  set text [format "%-9s utilization %4.1f%% (%.0f of %.0f um2)" $name [expr {100 * $utilization}] [dict get $used $name] $area]
  if {$utilization < $lowest || $utilization > $highest} {
    fail "$text, outside [expr {100 * $lowest}]% to [expr {100 * $highest}]%"
  } else {
    pass $text
  }
}

# Pin sides
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side none
  }
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match out_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side side, not $wanted"
  }
  dict incr sides $side
}
pass "pin sides $sides"

# Pin spans: in_* level with u_ct0 bank 0's write data, out_* with u_ct3
# bank 1's read data, AXI under u_response
proc span {pattern bus axis} {
  set block [ord::get_db_block]
  set values {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {$bus eq "" || [string match "${bus}\\\[*" [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend values [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}] [expr {$axis eq "y" ? [$box yMax] : [$box xMax]}]
      }
    }
    if {$bus eq ""} {
      set box [$inst getBBox]
      lappend values [$box xMin] [$box xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach {pattern macro bus axis} {
  in_* u_ct0?u_bank0?u_ram wd_in y
  out_* u_ct3?u_bank1?u_ram rd_out y
  s_axi_* u_response?u_bank??u_ram "" x
} {
  lassign [span $macro $bus $axis] low high
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set position [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$position < $low || $position > $high} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "$outside $pattern pins outside [format %.1f [um $low]] to [format %.1f [um $high]] um"
  } else {
    pass "$pattern pins within [format %.1f [um $low]] to [format %.1f [um $high]] um ($axis)"
  }
}

# Layers: signals within M1 to M7, supply straps on M1, M2, M5, M8 and M9
set settings ""
foreach file $::env(FLOW_CONFIG) {
  set config [open $file r]
  append settings [read $config]
  close $config
}
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings] || ![regexp -line {^export MIN_ROUTING_LAYER = M2$} $settings]} {
  fail "routing layers in the flow settings are not M2 to M7"
} else {
  pass "routing layers M2 to M7 in the flow settings"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$strap_layers ne {M1 M2 M5 M8 M9}} {
  fail "supply straps on $strap_layers"
} else {
  pass "supply straps on $strap_layers"
}

# No SLVT cell
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {$slvt > 0} {
  fail "$slvt SLVT cells"
} else {
  pass "no SLVT cell"
}

# Scan chains: each scan_in[i] through SI and QN to scan_out[i]

# The next SI, lockup latch or scan port behind a net, through the buffers
# and inverters (clock inverters too) that repair may have put on it
proc chain_successor {net port_name} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_successor $net "scan_out\[$chain\]"] kind inst
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "flop"} {
      if {[dict exists $chained [$inst getName]]} {
        fail "chain $chain meets [$inst getName] twice"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    fail "plain flop [$inst getName] left"
  }
}
if {[llength $lengths] == 8} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {($longest - $shortest) / double($longest)}]
  set text [format "8 chains of %s flops (%d in all, spread %.1f%%)" $lengths $flops [expr {100 * $spread}]]
  if {$spread > 0.10} {
    fail "$text, over 10%"
  } else {
    pass $text
  }
}

# scan_en reaches every SE pin through a buffer tree
set largest 0
set unbuffered 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set largest [expr {max($largest, [llength [$net getITerms]])}]
  if {[llength [$net getBTerms]] > 0} {
    incr unbuffered
  }
}
if {$largest > 64 || $unbuffered > 0} {
  fail "scan_en tree: largest fan-out $largest, $unbuffered SE pins on the port net"
} else {
  pass "scan_en tree: largest fan-out $largest"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
