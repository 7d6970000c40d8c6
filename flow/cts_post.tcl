# SRAM clock pins on the register tree, port budgets from the built tree, repair

set block [ord::get_db_block]

# Split gate fan-out
# The tree builder can hang every leaf buffer of a unit straight on its clock
# gate. Where that is more than 12 buffers down a whole column, the gate's net
# goes over its capacitance limit, so each half of the leaves, by height, gets
# a buffer of its own.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $y $x [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 12} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set index 0
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load y x name
      lappend pins [get_pins $name]
      incr sum_x $x
      incr sum_y $y
    }
    set units [$block getDbUnitsPerMicron]
    set place [list [expr {$sum_x / [llength $group] / double($units)}] [expr {$sum_y / [llength $group] / double($units)}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pins -location $place \
      -buffer_name [$inst getName]_split$index -net_name [$inst getName]_split$index
    puts "Clock gate [$inst getName]: [llength $group] leaf buffers under a new buffer at $place"
    incr index
  }
}

# Each SRAM sees the clock one buffer ahead of the flop that drives its
# address pin 0, so a little before its input flops. The 50 ps hold of its
# inputs then needs fewer buffers, and the read path, which has time to spare,
# pays for it. The SRAM gets a buffer of its own beside the leaf's parent,
# because its 25 fF clock pin on the parent's net would slow every leaf there.
set saved [open $::env(RESULTS_DIR)/sram_clocks.tcl r]
while {[gets $saved line] >= 0} {
  lassign $line name root
  set inst [$block findInst $name]
  set driver ""
  set net [[$inst findITerm {addr_in[0]}] getNet]
  while {$driver eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      set driver $source
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "$name addr_in\[0\] is driven by [$source getName] ($master), not a flop"
    }
  }
  set leaf [[$driver findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq ""} {
    error "$name: the net [$leaf getName] above its input flops' leaf is not driven by a buffer"
  }
  [$inst findITerm clk] connect $leaf
  set units [$block getDbUnitsPerMicron]
  lassign [$parent getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set trunk [[$parent findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $trunk
  puts "SRAM clock: $name behind [$buffer getName] on [$trunk getName] (was $root), beside [$parent getName], above [$driver getName]"
}
close $saved

# Port delays now count from the mean arrival at the registers.
# With PARASITICS_BEFORE_SDC, the wires are estimated before the constraints
# are read, since the reference pin of each port delay is picked from the
# clock arrivals at that moment, and without wires it is the wrong one.
proc parasitics_before_sdc {} {
  if {[info exists ::env(PARASITICS_BEFORE_SDC)] && $::env(PARASITICS_BEFORE_SDC)} {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
parasitics_before_sdc
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# cfg_clk tree delayed to core_clk's mean arrival
# With BALANCE_CFG_CLOCK, buffers at the cfg_clk pin bring the mean arrival at
# its registers to within 15 ps of core_clk's. The core_clk tree is some 250 ps
# deeper, and without them the paths from cfg_clk to core_clk need that much
# hold delay, which at 1 GHz leaves their setup no room for the skew that the
# chip may bring between the two pins.
if {[info exists ::env(BALANCE_CFG_CLOCK)] && $::env(BALANCE_CFG_CLOCK)} {
  set core_mean [mean_clock_arrival core_clk slow]
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set start_mean $cfg_mean
  set port_box [[$block findBTerm cfg_clk] getBBox]
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}] \
    [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]]
  set added 0
  while {$core_mean - $cfg_mean > 15.0} {
    if {$added >= 20} {
      error "cfg_clk is still [format %.1f [expr {$core_mean - $cfg_mean}]] ps ahead of core_clk after 20 buffers"
    }
    insert_buffer -net cfg_clk -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name cfg_clk_delay$added -net_name cfg_clk_delay$added
    estimate_parasitics -placement
    set cfg_mean [mean_clock_arrival cfg_clk slow]
    incr added
  }
  puts [format "cfg_clk: %d buffers at its pin, mean arrival %.1f ps (was %.1f), core_clk %.1f ps" \
    $added $cfg_mean $start_mean $core_mean]
}

# Port flops near the mean arrival
# A port flop on a late or early leaf spends the pin budget, and sign-off
# allows a port register 5% of the period from the mean. Each port flop more
# than 20 ps off at the slow corner moves to the leaf within 40 um, under the
# same clock gate, whose registers come closest to the mean.
proc late_arrival {pin} {
  with_output_to_variable report {report_arrival -scene slow $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_root {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$driver getName] $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set mean [mean_clock_arrival core_clk slow]
set port_pins [concat \
  [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports {in_valid in_start in_sample[*]}] -endpoints_only -flat]] -filter "name == CLK"] \
  [get_pins -of_objects [get_cells -of_objects [get_fanin -to [get_ports {in_accept out_valid out_start out_sample[*]}] -startpoints_only -flat]] -filter "name == CLK"]]
set leaves {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  lassign [split [get_full_name $pin] /] inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] $pin
  }
}
set leaf_times {}
dict for {name pin} $leaves {
  set net [$block findNet $name]
  set time [late_arrival $pin]
  if {$time eq ""} {
    continue
  }
  set driver_place {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_place [[$iterm getInst] getLocation]
    }
  }
  if {$driver_place ne ""} {
    lappend leaf_times [list $net $time $driver_place [clock_root $net]]
  }
}

set units [$block getDbUnitsPerMicron]
set moved 0
foreach pin $port_pins {
  set time [late_arrival $pin]
  if {$time eq "" || abs($time - $mean) <= 20.0} {
    continue
  }
  lassign [split [get_full_name $pin] /] inst_name
  set flop [$block findInst $inst_name]
  set own [[$flop findITerm CLK] getNet]
  set root [clock_root $own]
  lassign [$flop getLocation] x y
  set best $own
  set best_time $time
  foreach leaf $leaf_times {
    lassign $leaf net leaf_time place leaf_root
    lassign $place leaf_x leaf_y
    set reach [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($units)}]
    if {$leaf_root eq $root && $reach <= 40.0 && abs($leaf_time - $mean) < abs($best_time - $mean) - 10.0} {
      set best $net
      set best_time $leaf_time
    }
  }
  if {$best ne $own} {
    [$flop findITerm CLK] connect $best
    puts [format "Port flop %s: %.1f ps from the mean, moved to %s at %.1f ps" $inst_name [expr {$time - $mean}] [$best getName] [expr {$best_time - $mean}]]
    incr moved
  }
}
if {$moved > 0} {
  parasitics_before_sdc
  read_sdc $::env(PROJECT_SDC)
  estimate_parasitics -placement
}

# Hold budget for the clock pins
# The chip may bring cfg_clk to its pin earlier or later than core_clk, so the
# paths between the two clocks are repaired for hold with CLOCK_PAIR_SKEW ps
# more uncertainty than the constraints give. Only this repair sees it.
set pair_hold [expr {8 + $::env(CLOCK_PAIR_SKEW)}]
set_clock_uncertainty -hold $pair_hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold $pair_hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

repair_timing_helper -setup
repair_timing_helper -hold
read_sdc $::env(PROJECT_SDC)
detailed_placement
check_placement -verbose
