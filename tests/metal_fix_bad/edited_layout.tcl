# The fixed layout with the cell that the revision bit feeds moved one site
# east, a buffer added on the bit's net and a piece of M8 added to VDD,
# written as DEF

read_db $::env(START_DB)
set block [ord::get_db_block]
set net [[[$block findInst spare_revision0_tiehi] findITerm H] getNet]

foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    set load [$iterm getInst]
  }
}
lassign [$load getLocation] x y
$load setLocation [expr {$x + 54}] $y

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] metal_fix_extra]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
global_connect

set strap [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M8] $x $y [expr {$x + 2000}] [expr {$y + 200}] STRIPE

write_def $::env(BAD_DEF)
