# Rows around the macros and tap cells

# A 1 um keep-out around each macro keeps cells off its pin edge.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Taps at both ends of every row piece and every 25 um between, so that no
# cell is more than 12.5 um from a tap in its own row. The tap step skips row
# pieces under 14 um beside macros, which the logic columns can be, so the
# taps are placed here by row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap getWidth]
set step [expr {round(25.0 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [expr {[$box xMax] - $tap_width}]
  set positions [list $x0]
  for {set x [expr {$x0 + $step}]} {$x < $x1 - $step / 2} {incr x $step} {
    lappend positions [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
  }
  if {$x1 > $x0} {
    lappend positions [expr {$x0 + (($x1 - $x0) / $site_width) * $site_width}]
  }
  foreach x $positions {
    set inst [odb::dbInst_create $block $tap "TAP_[incr count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
puts "Taps: $count cells in [llength [$block getRows]] rows"
