# SRAM clock pins on the register tree, port budgets from the built tree, repair

set block [ord::get_db_block]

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
