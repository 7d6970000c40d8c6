# First global placement when every pin is already placed
#
# With the pins placed from a table, the stock step skips its first global
# placement, which the scan stitch needs to order the flops by location. It
# runs here with the stock step's settings, and the stitch follows.

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "First global placement: $unplaced cells to place"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
source [file join [file dirname [info script]] scan_stitch.tcl]
