# Generates a bad floorplan from a placed database, for the floorplan check's own test:
# bank 1 of u_ct2 is turned back to R0 in its own place, so its pins face its pair.
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ct2?u_bank1?u_ram [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_DB)
