# Macro row: each pair back to back, pins facing the logic columns

source $::env(RESULTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]
set macro_width [lindex $plan_macro_size 0]

# The SRAM's pins lie on its west edge, so bank 0 (west) stays R0 and bank 1
# (east) is mirrored to face east. place_macro moves each a few nm so that its
# M4 pins lie on the routing tracks, where the router can reach them.
foreach pair $plan_macros {
  lassign $pair unit x y
  foreach bank {0 1} orientation {R0 MY} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "${unit}?u_bank${bank}?u_ram" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "expected one macro for $unit bank $bank, found [llength $found]"
    }
    set name [[lindex $found 0] getName]
    place_macro -macro_name $name -location [list [expr {$x + $bank * $macro_width}] $y] \
      -orientation $orientation
    [lindex $found 0] setPlacementStatus FIRM
  }
}

# Every macro must be placed by the plan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] is not in the floorplan"
  }
}
