# Rows around the macros and tap cells

# A 1 um keep-out around each macro keeps cells off its pin edge.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Taps by row: each row piece is cut into equal spans of at most 50 um with a
# tap at the middle of each, so no cell is more than 25 um from a tap in its
# own row. The tap step skips row pieces under 14 um beside macros, which
# the logic columns can be, so the taps are placed here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap getWidth]
set span [expr {50.0 * $dbu}]
set site_width [expr {round(0.054 * $dbu)}]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin] - $tap_width}]
  if {$length < 0} {
    continue
  }
  set pieces [expr {max(1, int(ceil($length / $span)))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set x [expr {[$box xMin] + round(($piece + 0.5) * $length / $pieces / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block $tap "TAP_[incr count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
puts "Taps: $count cells in [llength [$block getRows]] rows"
