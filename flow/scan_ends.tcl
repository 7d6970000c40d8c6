# Scan chain ends near the mean clock arrival
#
# Sign-off times the first flop of each scan chain, behind its scan_in port,
# and the last, in front of its scan_out port, as port registers, which may
# stand 5% of the period from the mean arrival. The stitch picks them by
# location, before the tree is built, so on the routed block one can sit on a
# late gated branch. Each such core_clk flop over 20 ps from the mean, on the
# extracted wires at the slow corner, gives its place to the flop among the
# next 1,500 of its chain within 80 um that comes closest to the mean. That flop
# leaves its own place, and its neighbours are joined. Only strings of
# single-load buffers are moved with a pin. Sourced by flow/eco.tcl before
# the hold rounds, which repair the new hops.

proc midway_arrival {pin} {
  with_output_to_variable report {report_arrival -scene slow $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_chain_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Driver of the scan path into a load pin, through buffers and inverters:
# the flop or latch instance, or "" at a port
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_chain_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The load on a flop's QN net that carries the chain on: the next flop's SI,
# or the first of a string of buffers, each with that one load, that ends at
# the next flop's SI or at the scan_out port. Anything else gives "", and the
# chain is left as it is.
proc chain_load {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    while {[is_chain_buffer $inst]} {
      set follow [[$inst findITerm Y] getNet]
      set loads [lmap next [$follow getITerms] { expr {[$next isInputSignal] ? $next : [continue]} }]
      set ports [$follow getBTerms]
      if {[llength $loads] == 0 && [llength $ports] == 1 && [string match scan_out* [[lindex $ports 0] getName]]} {
        return $iterm
      }
      if {[llength $loads] != 1 || [llength $ports] != 0} {
        break
      }
      set next [lindex $loads 0]
      if {[[$next getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$next getInst]
    }
  }
  return ""
}

# The flop that a chain load leads to, or "" at a port or anything else
proc load_flop {load} {
  if {[string match *dbBTerm* $load]} {
    return ""
  }
  set iterm $load
  while {1} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {![is_chain_buffer $inst]} {
      return ""
    }
    set loads [lmap next [[[$inst findITerm Y] getNet] getITerms] { expr {[$next isInputSignal] ? $next : [continue]} }]
    if {[llength $loads] != 1} {
      return ""
    }
    set iterm [lindex $loads 0]
  }
}

# The next flop of the chain: the one SI pin that the flop's QN reaches
# through buffers and inverters alone
proc chain_next {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[is_chain_buffer $inst]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc move_load {load net} {
  $load disconnect
  $load connect $net
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set arrivals {}
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  lassign [split [get_full_name $pin] /] inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set time [midway_arrival $pin]
  if {$time ne ""} {
    dict set arrivals [$inst getName] $time
    set total [expr {$total + $time}]
    incr count
  }
}
set mean [expr {$total / $count}]
puts [format "Scan ends: mean core_clk arrival %.1f ps at the slow corner over %d registers" $mean $count]

set rotated 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set last ""
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_chain_buffer $inst]} {
      set last $inst
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$last eq "" || ![dict exists $arrivals [$last getName]]} {
    continue
  }
  set last_time [dict get $arrivals [$last getName]]
  if {abs($last_time - $mean) <= 20.0} {
    continue
  }

  # The chain's last flops, walking back from its end
  lassign [$last getLocation] x y
  set best ""
  set best_time $last_time
  set flop $last
  for {set step 0} {$step < 1500} {incr step} {
    set flop [scan_source [$flop findITerm SI]]
    if {$flop eq "" || [$flop findITerm QN] eq "NULL" || [$flop findITerm SI] eq "NULL"} {
      break
    }
    if {![dict exists $arrivals [$flop getName]]} {
      continue
    }
    set time [dict get $arrivals [$flop getName]]
    lassign [$flop getLocation] fx fy
    set reach [expr {(abs($fx - $x) + abs($fy - $y)) / double($units)}]
    if {$reach <= 80.0 && abs($time - $mean) < abs($best_time - $mean) - 10.0 && [chain_load $flop] ne ""} {
      set best $flop
      set best_time $time
    }
  }
  if {$best eq ""} {
    puts [format "Scan ends: %s from %s at %+.1f ps, no flop nearer the mean within reach" \
      [$bterm getName] [$last getName] [expr {$last_time - $mean}]]
    continue
  }

  # Take the flop out of its place and join its neighbours
  set onward [chain_load $best]
  set end_load [chain_load $last]
  if {$onward eq "" || $end_load eq ""} {
    puts [format "Scan ends: %s left as it is, the chain around %s or %s is not a plain string of buffers" \
      [$bterm getName] [$best getName] [$last getName]]
    continue
  }
  set into [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  move_load $onward $into

  # Put it after the old last flop
  set last_net [[$last findITerm QN] getNet]
  move_load $end_load [[$best findITerm QN] getNet]
  [$best findITerm SI] connect $last_net
  puts [format "Scan ends: %s from %s at %+.1f ps now from %s at %+.1f ps" \
    [$bterm getName] [$last getName] [expr {$last_time - $mean}] [$best getName] [expr {$best_time - $mean}]]
  incr rotated
}

# Chain starts: the flop behind each scan_in port
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set loads [lmap next [[$bterm getNet] getITerms] { expr {[$next isInputSignal] ? $next : [continue]} }]
  if {[llength $loads] != 1} {
    continue
  }
  set first [load_flop [lindex $loads 0]]
  if {$first eq "" || ![dict exists $arrivals [$first getName]]} {
    continue
  }
  set first_time [dict get $arrivals [$first getName]]
  if {abs($first_time - $mean) <= 20.0} {
    continue
  }
  lassign [$first getLocation] x y
  set best ""
  set best_time $first_time
  set flop $first
  for {set step 0} {$step < 1500} {incr step} {
    set flop [chain_next $flop]
    if {$flop eq "" || ![dict exists $arrivals [$flop getName]]} {
      break
    }
    set time [dict get $arrivals [$flop getName]]
    lassign [$flop getLocation] fx fy
    set reach [expr {(abs($fx - $x) + abs($fy - $y)) / double($units)}]
    if {$reach <= 80.0 && abs($time - $mean) < abs($best_time - $mean) - 10.0 && [chain_load $flop] ne ""} {
      set best $flop
      set best_time $time
    }
  }
  if {$best eq ""} {
    puts [format "Scan ends: %s to %s at %+.1f ps, no flop nearer the mean within reach" \
      [$bterm getName] [$first getName] [expr {$first_time - $mean}]]
    continue
  }
  set onward [chain_load $best]
  if {$onward eq ""} {
    puts [format "Scan ends: %s left as it is, the chain after %s is not a plain string of buffers" \
      [$bterm getName] [$best getName]]
    continue
  }

  # Take the flop out of its place and join its neighbours
  set into [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  move_load $onward $into

  # Put it ahead of the old first flop
  set start_net [[$first findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$best findITerm SI] connect $start_net
  [$first findITerm SI] connect [[$best findITerm QN] getNet]
  puts [format "Scan ends: %s to %s at %+.1f ps now to %s at %+.1f ps" \
    [$bterm getName] [$first getName] [expr {$first_time - $mean}] [$best getName] [expr {$best_time - $mean}]]
  incr rotated
}
puts "Scan ends: $rotated chain ends moved"
