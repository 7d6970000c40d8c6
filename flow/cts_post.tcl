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

# Each SRAM joins the net one buffer above the leaf that clocks the flop
# driving its address pin 0, so that it sees the clock a little before its
# input flops. The 50 ps hold of its inputs then needs fewer buffers, and the
# read path, which has time to spare, pays for it.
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
  [$inst findITerm clk] connect $leaf
  puts "SRAM clock: $name on [$leaf getName] (was $root), above [$driver getName]"
}
close $saved

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
