# Clock tree settings, and the SRAM clock pins taken off the tree build

# The platform prices clock wires at 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5

# The tree builder would put the ten SRAMs on a macro tree of their own,
# clocked well before their flops. Their clock pins are taken off here and
# hung on the register tree beside their input flops once it is built.
set block [ord::get_db_block]
set saved [open $::env(RESULTS_DIR)/sram_clocks.tcl w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  puts $saved [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
close $saved
