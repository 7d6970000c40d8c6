# STATUS sticky flops beside the register islands
#
# A metal fix of STATUS takes its flops from the three register islands,
# which stand under the AXI pins. The placer puts u_core_regs where its nets
# pull it, which in release 1.5 left the sticky flops over island r0 and 40 um
# from r2. They move here to the centre of the islands' core_clk flops, and
# detailed placement then sets them on the nearest free sites.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island_flops {}
set sticky {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_r\d+_flop_core\d+$} $name]} {
    lappend island_flops $inst
  } elseif {[string match {u_core_regs.sticky\[*} $name]} {
    lappend sticky $inst
  }
}
if {[llength $island_flops] == 0 || [llength $sticky] == 0} {
  error "sticky flops: [llength $island_flops] register island flops and [llength $sticky] sticky flops found"
}

set x_sum 0
set y_sum 0
foreach inst $island_flops {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set x_centre [expr {$x_sum / [llength $island_flops]}]
set y_centre [expr {$y_sum / [llength $island_flops]}]
foreach inst $sticky {
  $inst setLocation $x_centre $y_centre
  $inst setPlacementStatus PLACED
}
puts "Sticky flops: [llength $sticky] moved to ([expr {$x_centre / double($dbu)}], [expr {$y_centre / double($dbu)}]) um,\
  the centre of [llength $island_flops] register island flops"
